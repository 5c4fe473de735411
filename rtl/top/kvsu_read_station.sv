module kvsu_read_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   rd_valid,
  input  logic [255:0] rd_data,
  output logic [3:0]   beat_valid,
  output logic [255:0] beat_data
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= rd_valid;
    end
  end

  // the data is only read under beat_valid, so an idle cycle leaves it as it is
  kvsu_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (|rd_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= rd_data;
  end

endmodule
