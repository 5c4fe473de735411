module kvsu_desc_station (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic        kind,
  input  logic [67:0] descriptor,
  output logic        rdesc_valid,
  output logic [67:0] rdesc_data,
  output logic        adesc_valid,
  output logic [63:0] adesc_data
);

  logic        data_clk;
  logic [67:0] held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdesc_valid <= 1'b0;
      adesc_valid <= 1'b0;
    end else begin
      rdesc_valid <= load & ~kind;
      adesc_valid <= load & kind;
    end
  end

  kvsu_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    held <= descriptor;
  end

  // both generators share one register, the append one ignores the mask
  assign rdesc_data = held;
  assign adesc_data = held[63:0];

endmodule
