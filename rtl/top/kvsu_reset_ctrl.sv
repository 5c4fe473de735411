module kvsu_reset_ctrl (
  input  logic       clk,
  input  logic       axi_clk,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  output logic       core_rst_n,
  output logic [3:0] bank_rst_n,
  output logic       core_up,
  output logic       core_ready,
  output logic       axi_up,
  output logic       axi_logic_rst_n,
  output logic       axi_response_rst_n
);

  logic       core_sync_n;
  logic       core_stage_n;
  logic       axi_sync_n;
  logic [1:0] core_up_history;

  // core reset
  kvsu_reset_sync u_core_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_sync_n)
  );

  // the logic is reset two edges after core_up falls, so the AXI ready outputs are low first
  always_ff @(posedge clk) begin
    core_up <= core_sync_n;
    core_stage_n <= core_up;
    core_rst_n <= core_stage_n;
    bank_rst_n <= {4{core_stage_n}};
  end

  // AXI reset
  kvsu_reset_sync u_axi_sync (
    .clk         (axi_clk),
    .rst_n_async (axi_rst_n),
    .rst_n_sync  (axi_sync_n)
  );

  // The AXI logic is reset at the third axi_clk edge, so that a reset tears no descriptor write.
  // The response valids are cleared from the synchronizer at the first, as AXI requires them low
  // during reset.
  always_ff @(posedge axi_clk) begin
    axi_up <= axi_sync_n;
    axi_logic_rst_n <= axi_up;
  end

  assign axi_response_rst_n = axi_sync_n;

  // ready hold after a core reset
  always_ff @(posedge axi_clk) begin
    core_up_history <= {core_up_history[0], core_up};
  end

  assign core_ready = core_up & core_up_history[1];

endmodule
