module kvsu_axi_slave_clear_spacing (
  input logic axi_clk,
  input logic rst_n,
  input logic response_rst_n,
  input logic scan_en,
  input logic core_up,
  input logic core_ready,
  input logic s_axi_awvalid,
  input logic [15:0] s_axi_awaddr,
  input logic s_axi_wvalid,
  input logic [31:0] s_axi_wdata,
  input logic s_axi_bready,
  input logic s_axi_arvalid,
  input logic [15:0] s_axi_araddr,
  input logic s_axi_rready,
  input logic [11:0][15:0] error_count,
  input logic [11:0] error_nonzero,
  input logic [31:0] readback_data
);

  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic [127:0] desc_stage;
  logic [31:0] sync_value;
  logic commit_toggle;
  logic [7:0] commit_index;
  logic readback_toggle;
  logic [7:0] readback_index;
  logic [1:0] readback_word;
  logic [11:0] error_clear;

  logic clear_any;
  logic [1:0] clear_before;
  logic started = 1'b0;

  kvsu_axi_slave u_slave (.*);

  // clear levels after the last two axi_clk edges
  assign clear_any = |error_clear;

  always_ff @(posedge axi_clk) begin
    clear_before <= {clear_before[0], clear_any};
    started <= 1'b1;
  end

  // Every register starts at any value and the first axi_clk edge resets the slave. The resets
  // after it are free, as the slave's own reset is an axi_clk register output.
  always_comb begin
    if (!started) begin
      a_first_edge_resets: assume (!rst_n);
    end else begin
      a_clear_spacing: assert (!(clear_any & |clear_before));
    end
  end

endmodule
