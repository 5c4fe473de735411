`timescale 1ns/1ps

module kvsu_desc_queue_tb;

  localparam real PERIOD = 0.8889;
  localparam logic [31:0] HALF = 32'h8000_0000;

  typedef enum {ACCEPTED, LATE} outcome_t;

  typedef struct packed {
    logic [31:0] start;
    logic        kind;
    logic [1:0]  partition;
    logic [67:0] body;
  } stream_t;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        sync_load = 0;
  logic [31:0] sync_value = '0;
  logic        synchronized = 0;
  logic [31:0] counter = '0;
  logic [31:0] skip = '0;
  logic [31:0] counter_ahead;
  logic [31:0] read_start = '0;
  logic        desc_valid = 0;
  logic [31:0] desc_start = '0;
  logic        desc_kind = 0;
  logic [1:0]  desc_partition = '0;
  logic [67:0] desc_body = '0;
  logic        dispatch_valid;
  logic        dispatch_kind;
  logic [1:0]  dispatch_partition;
  logic [67:0] dispatch_body;
  logic        late;
  logic        full;
  logic        flushed;

  logic    expect_late = 0;
  logic    expect_flushed = 0;
  stream_t queued[$];
  string   current_case = "reset";
  int      errors = 0;
  int      accepted = 0;
  int      dispatched = 0;
  int      cleared = 0;

  always #(PERIOD / 2.0) clk = ~clk;

  kvsu_desc_queue dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .synchronized       (synchronized),
    .counter_ahead      (counter_ahead),
    .sync_load          (sync_load),
    .read_start         (read_start),
    .desc_valid         (desc_valid),
    .desc_start         (desc_start),
    .desc_kind          (desc_kind),
    .desc_partition     (desc_partition),
    .desc_body          (desc_body),
    .dispatch_valid     (dispatch_valid),
    .dispatch_kind      (dispatch_kind),
    .dispatch_partition (dispatch_partition),
    .dispatch_body      (dispatch_body),
    .late               (late),
    .full               (full),
    .flushed            (flushed)
  );

  // cycle counter, as in the sequencer
  assign counter_ahead = sync_load ? sync_value : counter + 32'd1 + skip;

  always @(posedge clk) begin
    if (!rst_n) begin
      synchronized <= 1'b0;
      counter <= '0;
    end else if (sync_load) begin
      synchronized <= 1'b1;
      counter <= sync_value;
    end else if (synchronized) begin
      counter <= counter_ahead;
    end
  end

  function automatic void fail(string message);
    $error("case %s, counter %0d: %s", current_case, counter, message);
    errors++;
  endfunction

  int case_errors = 0;

  function automatic void begin_case(string label);
    if (current_case != "reset") begin
      if (errors == case_errors) $display("case %s passed", current_case);
      else $display("case %s failed, %0d errors", current_case, errors - case_errors);
    end
    current_case = label;
    case_errors = errors;
  endfunction

  function automatic stream_t stream(logic [31:0] start);
    return '{start: start, kind: start[0], partition: start[2:1],
             body: {start[3:0], start, start ^ 32'ha5a5_a5a5}};
  endfunction

  // checks of the cycle ending at this edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (late !== expect_late || full !== 1'b0 || flushed !== expect_flushed) begin
        fail($sformatf("late %b, full %b, flushed %b where %b, 0, %b were expected", late, full, flushed,
                       expect_late, expect_flushed));
      end

      // After a wrong admission the expected queue takes the queue's own decision, so that one fault
      // is reported once and not again at every later dispatch.
      if (desc_valid && (late === 1'b1 || full === 1'b1) && !expect_late) begin
        void'(queued.pop_back());
        accepted--;
      end else if (desc_valid && late === 1'b0 && full === 1'b0 && expect_late) begin
        queued.push_back(stream(desc_start));
        accepted++;
      end

      if (dispatch_valid === 1'b1) begin
        if (queued.size() == 0) begin
          fail("dispatch with no stream queued");
        end else begin
          if (counter != queued[0].start + 32'd1) begin
            fail($sformatf("stream with start %0d dispatched a cycle after %0d", queued[0].start,
                           counter - 32'd1));
          end
          if (dispatch_kind !== queued[0].kind || dispatch_partition !== queued[0].partition ||
              dispatch_body !== queued[0].body) begin
            fail($sformatf("stream with start %0d dispatched with the wrong fields", queued[0].start));
          end
          void'(queued.pop_front());
          dispatched++;
        end
      end else if (dispatch_valid !== 1'b0) begin
        fail("unknown dispatch_valid");
      end else if (queued.size() != 0 && counter == queued[0].start + 32'd1) begin
        fail($sformatf("stream with start %0d not dispatched", queued[0].start));
      end
    end
  end

  // driver tasks, entered just after a falling edge
  function automatic logic [31:0] next_counter();
    return counter + 32'd1;
  endfunction

  task automatic run_to(logic [31:0] value);
    for (int cycle = 0; counter != value; cycle++) begin
      if (cycle == 100000) $fatal(1, "case %s: counter %0d never reached %0d", current_case, counter, value);
      @(negedge clk);
    end
  endtask

  task automatic wait_dispatched();
    for (int cycle = 0; queued.size() != 0; cycle++) begin
      if (cycle == 100000) begin
        $fatal(1, "case %s: stream with start %0d never dispatched", current_case, queued[0].start);
      end
      @(negedge clk);
    end
  endtask

  // The counter jumps by the whole gap in one clock cycle. With the queue empty and no descriptor
  // arriving, only the admission compares see the counter, and they are taken again every cycle.
  task automatic idle_gap(longint unsigned cycles);
    if (queued.size() != 0 || desc_valid) $fatal(1, "case %s: idle gap with a stream queued", current_case);
    skip = 32'(cycles - 1);
    @(negedge clk);
    skip = '0;
  endtask

  task automatic sync(logic [31:0] value);
    sync_value = value;
    sync_load = 1;
    expect_flushed = queued.size() != 0;
    @(negedge clk);
    sync_load = 0;
    expect_flushed = 0;
    cleared += queued.size();
    queued.delete();
  endtask

  // descriptors on consecutive cycles
  task automatic arm(logic [31:0] starts[$], outcome_t outcomes[$]);
    read_start = starts[0];
    foreach (starts[i]) begin
      @(negedge clk);
      desc_valid = 1;
      {desc_start, desc_kind, desc_partition, desc_body} = stream(starts[i]);
      if (i + 1 < starts.size()) read_start = starts[i + 1];
      expect_late = outcomes[i] == LATE;
      if (outcomes[i] == ACCEPTED) begin
        queued.push_back(stream(starts[i]));
        accepted++;
      end
    end
    @(negedge clk);
    desc_valid = 0;
    expect_late = 0;
  endtask

  // SYNC to 0 and start 1000, then an ARM that enters at edge e = 1211 + gap with start e + 100
  // The queue checks that descriptor against counter e + 5, as with an empty command FIFO.
  task automatic after_gap(string label, longint unsigned gap);
    logic [31:0] entered;
    begin_case(label);
    sync('0);
    arm('{32'd1000}, '{ACCEPTED});
    run_to(32'd1211);
    idle_gap(gap);
    entered = counter;
    repeat (4) @(negedge clk);
    arm('{entered + 32'd100}, '{ACCEPTED});
    wait_dispatched();
  endtask

  logic [31:0] first;
  logic [31:0] second;
  longint unsigned gaps[5] = '{64'h7fff_ffff, 64'h8000_0000, 64'h8000_0001, 64'hffff_ffff, 64'h1_0000_0007};

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (2) @(negedge clk);

    // idle gaps of 2^31 and just under
    after_gap("a", 64'd2_147_483_648);
    after_gap("b", 64'd2_147_482_000);

    // order rule while queued, across the wrap
    begin_case("c");
    sync(32'hffff_ffc0);
    first = next_counter() + 32'd200;
    arm('{first}, '{ACCEPTED});
    arm('{first}, '{LATE});
    arm('{first - 32'd1}, '{LATE});
    // first + HALF fails the lead rule as well, because a queued start lies ahead of the counter.
    arm('{first + HALF}, '{LATE});
    arm('{first + 32'd50, first + 32'd50}, '{ACCEPTED, LATE});
    arm('{first + 32'd60, first + 32'd55}, '{ACCEPTED, LATE});
    arm('{first + 32'd58}, '{LATE});
    arm('{first + 32'd40, first + 32'd70}, '{LATE, ACCEPTED});
    arm('{first + 32'd65}, '{LATE});
    wait_dispatched();

    // 2^31 + 5 after a started stream, at leads of 2^31 and 2^31 - 1, then at 100
    begin_case("d, large lead");
    sync(32'h4000_0000);
    first = next_counter() + 32'd20;
    arm('{first}, '{ACCEPTED});
    wait_dispatched();
    run_to(first + 32'd4);
    arm('{first + HALF + 32'd5, first + HALF + 32'd5}, '{LATE, ACCEPTED});

    begin_case("d, lead 100");
    sync('0);
    first = next_counter() + 32'd20;
    arm('{first}, '{ACCEPTED});
    wait_dispatched();
    second = first + HALF + 32'd5;
    idle_gap(64'(second - 32'd101 - counter));
    arm('{second}, '{ACCEPTED});
    wait_dispatched();

    // gaps around 2^31 and 2^32
    foreach (gaps[i]) begin
      begin_case($sformatf("e, gap %0d", gaps[i]));
      sync(32'h7fff_ff00);
      arm('{next_counter() + 32'd30}, '{ACCEPTED});
      wait_dispatched();
      idle_gap(gaps[i]);
      arm('{next_counter() + 32'd2}, '{ACCEPTED});
      wait_dispatched();
    end

    repeat (4) @(negedge clk);
    begin_case("end");
    if (dispatched + cleared != accepted || dispatched == 0) begin
      fail($sformatf("%0d streams accepted, %0d dispatched and %0d flushed", accepted, dispatched, cleared));
    end
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
