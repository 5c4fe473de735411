`timescale 1ns/100fs

module kvsu_reset_tb;

  localparam realtime HALF = 0.4445;
  localparam int WATCHED = 64;

  logic clk = 0;
  logic axi_clk = 0;
  logic rst_n = 0;
  logic axi_rst_n = 0;

  logic [3:0]        east_valid;
  logic [3:0][255:0] east_data;
  logic              s_axi_awready;
  logic              s_axi_wready;
  logic              s_axi_bvalid;
  logic [1:0]        s_axi_bresp;
  logic              s_axi_arready;
  logic              s_axi_rvalid;
  logic [31:0]       s_axi_rdata;
  logic [1:0]        s_axi_rresp;
  logic              irq;
  logic [39:0]       scan_out;

  int unknown = 0;

  always #HALF clk = ~clk;

  initial begin
    #HALF;
    forever begin
      axi_clk = ~axi_clk;
      #(2 * HALF);
    end
  end

  // every input known and idle; registers and macros start unknown
  kvsu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .app_valid     (1'b0),
    .app_data      ('0),
    .cmd_valid     (1'b0),
    .cmd_data      ('0),
    .st_key0_valid (east_valid[0]),
    .st_key0_data  (east_data[0]),
    .st_val0_valid (east_valid[1]),
    .st_val0_data  (east_data[1]),
    .st_key1_valid (east_valid[2]),
    .st_key1_data  (east_data[2]),
    .st_val1_valid (east_valid[3]),
    .st_val1_data  (east_data[3]),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  ('0),
    .s_axi_awprot  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  ('0),
    .s_axi_arprot  ('0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  task automatic expect_known(string name, logic [3:0] value, int cycle);
    if ($isunknown(value)) begin
      if (unknown < 20) begin
        $display("FAIL %s is %0b in cycle %0d after reset", name, value, cycle);
      end
      unknown++;
    end
  endtask

  // both resets at their minimum length (8 axi_clk cycles), then idle
  initial begin
    repeat (16) @(negedge clk);
    rst_n = 1;
    axi_rst_n = 1;
    for (int cycle = 0; cycle < WATCHED; cycle++) begin
      expect_known("st_key0_valid", east_valid[0], cycle);
      expect_known("st_val0_valid", east_valid[1], cycle);
      expect_known("st_key1_valid", east_valid[2], cycle);
      expect_known("st_val1_valid", east_valid[3], cycle);
      expect_known("s_axi_awready", s_axi_awready, cycle);
      expect_known("s_axi_wready", s_axi_wready, cycle);
      expect_known("s_axi_bvalid", s_axi_bvalid, cycle);
      expect_known("s_axi_arready", s_axi_arready, cycle);
      expect_known("s_axi_rvalid", s_axi_rvalid, cycle);
      expect_known("irq", irq, cycle);
      expect_known("u_bank0.rd_valid", dut.u_bank0.rd_valid, cycle);
      expect_known("u_bank1.rd_valid", dut.u_bank1.rd_valid, cycle);
      expect_known("u_bank2.rd_valid", dut.u_bank2.rd_valid, cycle);
      expect_known("u_bank3.rd_valid", dut.u_bank3.rd_valid, cycle);
      expect_known("u_bank0.err_overflow", dut.u_bank0.err_overflow, cycle);
      expect_known("u_bank1.err_overflow", dut.u_bank1.err_overflow, cycle);
      expect_known("u_bank2.err_overflow", dut.u_bank2.err_overflow, cycle);
      expect_known("u_bank3.err_overflow", dut.u_bank3.err_overflow, cycle);
      expect_known("u_bank0.err_busy", dut.u_bank0.err_busy, cycle);
      expect_known("u_bank1.err_busy", dut.u_bank1.err_busy, cycle);
      expect_known("u_bank2.err_busy", dut.u_bank2.err_busy, cycle);
      expect_known("u_bank3.err_busy", dut.u_bank3.err_busy, cycle);
      @(negedge clk);
    end
    if (unknown != 0) begin
      $error("FAIL %0d unknown control outputs after reset", unknown);
    end else begin
      $display("PASS no control output is unknown in the %0d cycles after reset", WATCHED);
    end
    $finish;
  end

endmodule
