`timescale 1ns/1ps

module kvsu_scan_tb;

  logic        clk = 0;
  logic [39:0] scan_in;
  logic [39:0] scan_out;
  int          seed = 1;
  int          failed;

  always #2.5 clk = ~clk;

  // in shift every clock runs at the same 5 ns; the resets stay released
  kvsu dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_clk       (clk),
    .axi_rst_n     (1'b1),
    .app_valid     (1'b0),
    .app_data      ('0),
    .cmd_valid     (1'b0),
    .cmd_data      ('0),
    .st_key0_valid (),
    .st_key0_data  (),
    .st_val0_valid (),
    .st_val0_data  (),
    .st_key1_valid (),
    .st_key1_data  (),
    .st_val1_valid (),
    .st_val1_data  (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  ('0),
    .s_axi_awprot  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ('0),
    .s_axi_arprot  ('0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .irq           (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  kvsu_scan_shift #(.CHAINS(40)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    void'($value$plusargs("seed=%d", seed));
    u_shift.run(seed, failed);
    if (failed != 0) begin
      $error("FAIL scan shift, %0d faults", failed);
    end else begin
      $display("PASS scan shift through the 40 chains of kvsu, partitions included");
    end
    $finish;
  end

endmodule
