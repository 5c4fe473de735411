module kvsu_east_port (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        stream_valid,
  input  logic [3:0][255:0] stream_data,
  output logic [3:0]        east_valid,
  output logic [3:0][255:0] east_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= '0;
    end else begin
      east_valid <= stream_valid;
    end
  end

  // zero in the first idle cycle and in reset, then the clock stops
  for (genvar k = 0; k < 4; k++) begin : g_stream
    logic         data_clk;
    logic [255:0] data;

    kvsu_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (stream_valid[k] | east_valid[k] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= stream_data[k];
      end
    end

    assign east_data[k] = data;
  end

endmodule
