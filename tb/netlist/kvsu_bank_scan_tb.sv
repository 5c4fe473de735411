`timescale 1ns/1ps

module kvsu_bank_scan_tb;

  logic       clk = 0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  int         seed = 1;
  int         failed;

  always #2.5 clk = ~clk;

  kvsu_bank dut (
    .clk          (clk),
    .rst_n        (1'b0),
    .app_valid    (1'b0),
    .app_data     ('0),
    .rdesc_valid  (1'b0),
    .rdesc_data   ('0),
    .adesc_valid  (1'b0),
    .adesc_data   ('0),
    .rd_valid     (),
    .rd_data      (),
    .err_overflow (),
    .err_busy     (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  kvsu_scan_shift #(.CHAINS(8)) u_shift (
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
      $display("PASS scan shift through the 8 chains of kvsu_bank");
    end
    $finish;
  end

endmodule
