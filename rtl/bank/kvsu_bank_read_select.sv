module kvsu_bank_read_select (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              issue_valid,
  input  logic [3:0]        issue_mask,
  input  logic [3:0]        read_pending,
  input  logic [3:0][255:0] read_data,
  output logic [3:0]        rd_valid,
  output logic [255:0]      rd_data
);

  logic [3:0]   mask_address;
  logic [3:0]   mask_macro;
  logic [3:0]   mask_data;
  logic [3:0]   pick;
  logic [3:0]   pick_live;
  logic [255:0] selected;
  logic         output_enable;
  logic         output_clk;

  // stream mask beside the beat, edges s-1, s and s+1
  always_ff @(posedge clk) begin
    if (reset) begin
      mask_address <= '0;
      mask_macro <= '0;
      mask_data <= '0;
      pick <= '0;
    end else begin
      mask_address <= {4{issue_valid}} & issue_mask;
      mask_macro <= mask_address;
      mask_data <= mask_macro;
      pick <= {4{|mask_macro}} & read_pending;
    end
  end

  // 4:1 select, forced to zero in reset together with rd_valid
  assign pick_live = pick & {4{~reset}};

  always_comb begin
    selected = '0;
    for (int j = 0; j < 4; j++) begin
      selected = selected | ({256{pick_live[j]}} & read_data[j]);
    end
  end

  // output register, edge s+2
  always_ff @(posedge clk) begin
    if (reset) begin
      rd_valid <= '0;
    end else begin
      rd_valid <= mask_data;
    end
  end

  // the data register also loads in the first cycle without a beat, so that it returns to zero
  assign output_enable = (|pick) | (|rd_valid) | reset;

  kvsu_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_enable),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rd_data <= selected;
  end

endmodule
