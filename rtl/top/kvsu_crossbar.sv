module kvsu_crossbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0][3:0]   beat_valid,
  input  logic [3:0][255:0] beat_data,
  output logic [3:0]        stream_valid,
  output logic [3:0][255:0] stream_data,
  output logic              collision
);

  logic [3:0][3:0]   take;
  logic [3:0]        offered;
  logic [3:0]        clash;
  logic [3:0][255:0] selected;

  // lowest partition wins, and a stream without a beat selects zero
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      offered[k] = 1'b0;
      clash[k] = 1'b0;
      selected[k] = '0;
      for (int p = 0; p < 4; p++) begin
        take[k][p] = beat_valid[p][k] & ~offered[k];
        clash[k] = clash[k] | (beat_valid[p][k] & offered[k]);
        offered[k] = offered[k] | beat_valid[p][k];
        selected[k] = selected[k] | ({256{take[k][p]}} & beat_data[p]);
      end
    end
  end

  assign collision = |clash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= '0;
    end else begin
      stream_valid <= offered;
    end
  end

  // stream registers
  // each also loads in the first cycle without a beat and all through reset, to hold zero while idle
  for (genvar k = 0; k < 4; k++) begin : g_stream
    logic         data_clk;
    logic [255:0] data;

    kvsu_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (offered[k] | stream_valid[k] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= selected[k];
    end

    assign stream_data[k] = data;
  end

endmodule
