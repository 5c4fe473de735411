`timescale 1ns/1ps

module kvsu_bank_reset_tb;

  localparam real PERIOD = 0.8889;
  localparam int BEATS = 40;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         rdesc_valid = 0;
  logic [67:0]  rdesc_data = '0;
  logic [3:0]   rd_valid;
  logic [255:0] rd_data;
  logic         err_overflow;
  logic         err_busy;
  logic [7:0]   scan_out;

  int errors = 0;
  int beats_before = 0;

  always #(PERIOD / 2.0) clk = ~clk;

  kvsu_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .app_valid    (1'b0),
    .app_data     ('0),
    .rdesc_valid  (rdesc_valid),
    .rdesc_data   (rdesc_data),
    .adesc_valid  (1'b0),
    .adesc_data   ('0),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .err_overflow (err_overflow),
    .err_busy     (err_busy),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // rst_n as the partition samples it at the last two edges
  logic [1:0] sampled = 2'b11;
  int         edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    sampled <= {sampled[0], rst_n};
  end

  always @(negedge clk) begin
    if (edges > 2 && sampled[1] === 1'b0 &&
        (rd_valid !== '0 || rd_data !== '0 || err_overflow !== 1'b0 || err_busy !== 1'b0)) begin
      $display("ERROR edge %0d: rd_valid %b, err_overflow %b, err_busy %b, rd_data %s in reset", edges, rd_valid,
               err_overflow, err_busy, rd_data === '0 ? "zero" : "not zero");
      errors++;
    end
    if (sampled[0] === 1'b1 && rst_n === 1'b1 && rd_valid !== '0) beats_before++;
  end

  // a read stream of BEATS beats to all four streams, from beat address 0
  task automatic start_stream();
    @(negedge clk);
    rdesc_valid = 1;
    rdesc_data = {4'b1111, 8'd0, 10'd0, 8'd0, 10'd0, 8'(BEATS - 1), 10'd1, 10'd0};
    @(negedge clk);
    rdesc_valid = 0;
    rdesc_data = '0;
  endtask

  // The reset falls after each beat count of a stream in turn, so that it finds the mask pipeline
  // and the output register in every state the stream gives them.
  initial begin
    repeat (6) @(negedge clk);
    rst_n = 1;
    for (int cut = 0; cut < 10; cut++) begin
      repeat (4) @(negedge clk);
      start_stream();
      repeat (2 + cut) @(negedge clk);
      rst_n = 0;
      repeat (3) @(negedge clk);
      rst_n = 1;
    end
    repeat (8) @(negedge clk);
    if (beats_before == 0) begin
      $display("ERROR no beat left the partition before a reset");
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
