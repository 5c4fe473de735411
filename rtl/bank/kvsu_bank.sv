module kvsu_bank #(
  parameter int APPEND_DEPTH = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         app_valid,
  input  logic [255:0] app_data,
  input  logic         rdesc_valid,
  input  logic [67:0]  rdesc_data,
  input  logic         adesc_valid,
  input  logic [63:0]  adesc_data,
  output logic [3:0]   rd_valid,
  output logic [255:0] rd_data,
  output logic         err_overflow,
  output logic         err_busy,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic               rst_n_q;
  logic               reset;
  logic               beat_valid;
  logic [255:0]       beat_data;
  logic               issue_valid;
  logic [9:0]         issue_address;
  logic [3:0]         issue_mask;
  logic               read_busy;
  logic               append_take;
  logic [9:0]         append_address;
  logic               append_busy;
  logic [3:0]         write_valid;
  logic [3:0][7:0]    write_row;
  logic [3:0][255:0]  write_data;
  logic [3:0]         read_hit;
  logic [3:0]         read_pending;
  logic [3:0][255:0]  read_data;

  // reset, registered once before use
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  // partition input register, edge t+2
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= app_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= app_data;
  end

  // address generators
  kvsu_bank_read_gen u_read_gen (
    .clk           (clk),
    .reset         (reset),
    .rdesc_valid   (rdesc_valid),
    .rdesc_data    (rdesc_data),
    .issue_valid   (issue_valid),
    .issue_address (issue_address),
    .issue_mask    (issue_mask),
    .busy          (read_busy)
  );

  kvsu_bank_append_gen u_append_gen (
    .clk         (clk),
    .reset       (reset),
    .adesc_valid (adesc_valid),
    .adesc_data  (adesc_data),
    .beat_valid  (beat_valid),
    .take        (append_take),
    .address     (append_address),
    .busy        (append_busy)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      err_busy <= 1'b0;
    end else begin
      err_busy <= read_busy | append_busy;
    end
  end

  // collision compare and append buffer
  kvsu_bank_append_buffer #(
    .DEPTH (APPEND_DEPTH)
  ) u_append_buffer (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .beat_valid    (append_take),
    .beat_address  (append_address),
    .beat_data     (beat_data),
    .read_valid    (issue_valid),
    .read_sub_bank (issue_address[1:0]),
    .write_valid   (write_valid),
    .write_row     (write_row),
    .write_data    (write_data),
    .overflow      (err_overflow)
  );

  // sub-banks
  for (genvar j = 0; j < 4; j++) begin : g_subbank
    assign read_hit[j] = issue_valid & (issue_address[1:0] == j);

    kvsu_bank_subbank u_subbank (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .read_valid   (read_hit[j]),
      .read_row     (issue_address[9:2]),
      .write_valid  (write_valid[j]),
      .write_row    (write_row[j]),
      .write_data   (write_data[j]),
      .read_pending (read_pending[j]),
      .read_data    (read_data[j])
    );
  end

  kvsu_bank_read_select u_read_select (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_mask   (issue_mask),
    .read_pending (read_pending),
    .read_data    (read_data),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data)
  );

  // the chains are stitched in the layout
  assign scan_out = '0;

endmodule
