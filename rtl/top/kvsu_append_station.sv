module kvsu_append_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  output logic         app_valid,
  output logic [255:0] app_data
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      app_valid <= 1'b0;
    end else begin
      app_valid <= beat_valid;
    end
  end

  kvsu_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    app_data <= beat_data;
  end

endmodule
