module kvsu_axi_slave_miter (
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

  logic gold_s_axi_awready;
  logic mutant_s_axi_awready;
  logic gold_s_axi_wready;
  logic mutant_s_axi_wready;
  logic gold_s_axi_bvalid;
  logic mutant_s_axi_bvalid;
  logic [1:0] gold_s_axi_bresp;
  logic [1:0] mutant_s_axi_bresp;
  logic gold_s_axi_arready;
  logic mutant_s_axi_arready;
  logic gold_s_axi_rvalid;
  logic mutant_s_axi_rvalid;
  logic [31:0] gold_s_axi_rdata;
  logic [31:0] mutant_s_axi_rdata;
  logic [1:0] gold_s_axi_rresp;
  logic [1:0] mutant_s_axi_rresp;
  logic gold_irq;
  logic mutant_irq;
  logic [127:0] gold_desc_stage;
  logic [127:0] mutant_desc_stage;
  logic [31:0] gold_sync_value;
  logic [31:0] mutant_sync_value;
  logic gold_commit_toggle;
  logic mutant_commit_toggle;
  logic [7:0] gold_commit_index;
  logic [7:0] mutant_commit_index;
  logic gold_readback_toggle;
  logic mutant_readback_toggle;
  logic [7:0] gold_readback_index;
  logic [7:0] mutant_readback_index;
  logic [1:0] gold_readback_word;
  logic [1:0] mutant_readback_word;
  logic [11:0] gold_error_clear;
  logic [11:0] mutant_error_clear;

  kvsu_axi_slave u_gold (
    .axi_clk (axi_clk),
    .rst_n (rst_n),
    .response_rst_n (response_rst_n),
    .scan_en (scan_en),
    .core_up (core_up),
    .core_ready (core_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wdata (s_axi_wdata),
    .s_axi_bready (s_axi_bready),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rready (s_axi_rready),
    .error_count (error_count),
    .error_nonzero (error_nonzero),
    .readback_data (readback_data),
    .s_axi_awready (gold_s_axi_awready),
    .s_axi_wready (gold_s_axi_wready),
    .s_axi_bvalid (gold_s_axi_bvalid),
    .s_axi_bresp (gold_s_axi_bresp),
    .s_axi_arready (gold_s_axi_arready),
    .s_axi_rvalid (gold_s_axi_rvalid),
    .s_axi_rdata (gold_s_axi_rdata),
    .s_axi_rresp (gold_s_axi_rresp),
    .irq (gold_irq),
    .desc_stage (gold_desc_stage),
    .sync_value (gold_sync_value),
    .commit_toggle (gold_commit_toggle),
    .commit_index (gold_commit_index),
    .readback_toggle (gold_readback_toggle),
    .readback_index (gold_readback_index),
    .readback_word (gold_readback_word),
    .error_clear (gold_error_clear)
  );

  kvsu_axi_slave_mutant u_mutant (
    .axi_clk (axi_clk),
    .rst_n (rst_n),
    .response_rst_n (response_rst_n),
    .scan_en (scan_en),
    .core_up (core_up),
    .core_ready (core_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wdata (s_axi_wdata),
    .s_axi_bready (s_axi_bready),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rready (s_axi_rready),
    .error_count (error_count),
    .error_nonzero (error_nonzero),
    .readback_data (readback_data),
    .s_axi_awready (mutant_s_axi_awready),
    .s_axi_wready (mutant_s_axi_wready),
    .s_axi_bvalid (mutant_s_axi_bvalid),
    .s_axi_bresp (mutant_s_axi_bresp),
    .s_axi_arready (mutant_s_axi_arready),
    .s_axi_rvalid (mutant_s_axi_rvalid),
    .s_axi_rdata (mutant_s_axi_rdata),
    .s_axi_rresp (mutant_s_axi_rresp),
    .irq (mutant_irq),
    .desc_stage (mutant_desc_stage),
    .sync_value (mutant_sync_value),
    .commit_toggle (mutant_commit_toggle),
    .commit_index (mutant_commit_index),
    .readback_toggle (mutant_readback_toggle),
    .readback_index (mutant_readback_index),
    .readback_word (mutant_readback_word),
    .error_clear (mutant_error_clear)
  );

  always_comb begin
    a_s_axi_awready: assert (gold_s_axi_awready == mutant_s_axi_awready);
    a_s_axi_wready: assert (gold_s_axi_wready == mutant_s_axi_wready);
    a_s_axi_bvalid: assert (gold_s_axi_bvalid == mutant_s_axi_bvalid);
    a_s_axi_bresp: assert (gold_s_axi_bresp == mutant_s_axi_bresp);
    a_s_axi_arready: assert (gold_s_axi_arready == mutant_s_axi_arready);
    a_s_axi_rvalid: assert (gold_s_axi_rvalid == mutant_s_axi_rvalid);
    a_s_axi_rdata: assert (gold_s_axi_rdata == mutant_s_axi_rdata);
    a_s_axi_rresp: assert (gold_s_axi_rresp == mutant_s_axi_rresp);
    a_irq: assert (gold_irq == mutant_irq);
    a_desc_stage: assert (gold_desc_stage == mutant_desc_stage);
    a_sync_value: assert (gold_sync_value == mutant_sync_value);
    a_commit_toggle: assert (gold_commit_toggle == mutant_commit_toggle);
    a_commit_index: assert (gold_commit_index == mutant_commit_index);
    a_readback_toggle: assert (gold_readback_toggle == mutant_readback_toggle);
    a_readback_index: assert (gold_readback_index == mutant_readback_index);
    a_readback_word: assert (gold_readback_word == mutant_readback_word);
    a_error_clear: assert (gold_error_clear == mutant_error_clear);
  end

endmodule
