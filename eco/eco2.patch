--- a/rtl/top/kvsu_axi_slave.sv	2026-12-26 17:45:11.459887453 +0000
+++ b/rtl/top/kvsu_axi_slave.sv	2026-12-26 17:45:11.463036487 +0000
@@ -235,7 +235,7 @@
     end else if (read_mask_hit) begin
       register_value[11:0] = irq_mask;
     end else if (read_status_hit) begin
-      register_value[11:0] = error_nonzero;
+      register_value[11:0] = error_nonzero & ~irq_mask;
     end else if (read_counter_hit) begin
       for (int i = 0; i < 12; i++) begin
         if (read_address[3:0] == 4'(i)) begin
--- a/model/kvsu_model.sv
+++ b/model/kvsu_model.sv
@@ -210,9 +210,10 @@
   bit          irq_q;
 
   // how the bench must judge the read data on the R channel
-  int     read_kind;
-  int     read_counter;
-  longint read_hs_edge;
+  int          read_kind;
+  int          read_counter;
+  longint      read_hs_edge;
+  logic [11:0] read_mask;
 
   initial begin
     for (int p = 0; p < 4; p++)
@@ -436,6 +437,7 @@
     rdata_q = '0;
     rresp_q = OKAY;
     irq_q = 0;
+    read_mask = '0;
   endtask
 
   // read generators
@@ -797,11 +799,11 @@
     if (address[15:4] == 12'h000) return staging[address[3:2]];
     if (address[15:2] == 14'h0004) return '0;
     if (address[15:2] == 14'h0005) return sync_value;
-    if (address[15:2] == 14'h0006) return {20'd0, irq_mask};
+    if (address[15:2] == 14'h0006) return {20'd0, read_mask};
     if (address[15:2] == 14'h0007) begin
       logic [11:0] status;
       kind = 2;
-      for (int i = 0; i < 12; i++) status[i] = count_low[i] != 0;
+      for (int i = 0; i < 12; i++) status[i] = count_low[i] != 0 && !read_mask[i];
       return {20'd0, status};
     end
     if (address[15:2] >= 14'h0010 && address[15:2] < 14'h001c) begin
@@ -826,6 +828,7 @@
     bit hs_ar;
     bit hs_r;
     bit gate;
+    logic [11:0] mask_held;
 
     // the AXI logic runs for two edges after axi_rst_n falls and is reset at the 3rd
     if (axi_rst_n) axi_low_edges = 0;
@@ -867,6 +870,9 @@
     else if (core_up_axi < 16) core_up_axi++;
     gate = axi_release >= 5 && core_up_axi >= 3 && axi_rst_n;
 
+    // A read samples the mask as it was before this edge, so a mask write whose handshakes
+    // complete at the read's handshake edge is not yet seen.
+    mask_held = irq_mask;
     hs_aw = s_axi_awvalid && awready_q;
     hs_w = s_axi_wvalid && wready_q;
     hs_b = bvalid_q && s_axi_bready;
@@ -948,6 +954,7 @@
       read_busy_axi = 1;
       read_address = s_axi_araddr;
       read_edge = edge_index;
+      read_mask = mask_held;
       read_due = axi_index + 1;
       if (s_axi_araddr[15:12] == 4'h1) begin
         port_request_t r;
--- a/tb/kvsu_tb_assertions.sv
+++ b/tb/kvsu_tb_assertions.sv
@@ -28,6 +28,8 @@
   input logic              irq,
   input logic              irq_high_due,
   input logic              irq_low_due,
+  input logic              irq_rule,
+  input logic              irq_rule_due,
   input logic              overflow_read,
   input logic [15:0]       overflow_low,
   input logic [15:0]       overflow_high
@@ -73,6 +75,12 @@
     irq_low_due |-> !irq)
     else $error("irq high although every unmasked counter has been zero past the bound");
 
+  // irq against the run's own account of counts and mask
+  a_irq_rule: assert property (@(posedge axi_clk) disable iff (!irq_check)
+    irq_rule_due |-> irq == irq_rule)
+    else $error("irq %b two axi_clk cycles after the last change of a count or the mask, the rule gives %b",
+                $sampled(irq), $sampled(irq_rule));
+
   // AXI responses against accepted requests. A write counts as accepted once both its address and
   // its data are taken, and the slave takes one write and one read at a time. The counts restart
   // while axi_rst_n is low, which may cut an access without a response.
--- a/tb/kvsu_tb.sv
+++ b/tb/kvsu_tb.sv
@@ -171,6 +171,8 @@
   logic              irq_check = 0;
   logic              irq_high_due = 0;
   logic              irq_low_due = 0;
+  logic              irq_rule = 0;
+  logic              irq_rule_due = 0;
   logic              overflow_read = 0;
   logic [15:0]       overflow_low = '0;
   logic [15:0]       overflow_high = '0;
@@ -213,6 +215,8 @@
     .irq           (dut_irq),
     .irq_high_due  (irq_high_due),
     .irq_low_due   (irq_low_due),
+    .irq_rule      (irq_rule),
+    .irq_rule_due  (irq_rule_due),
     .overflow_read (overflow_read),
     .overflow_low  (overflow_low),
     .overflow_high (overflow_high)
@@ -910,8 +914,9 @@
                   int low;
                   int high;
                   history_range(i, model.read_hs_edge, low, high);
-                  if (dut_rdata[i] ? high == 0 : low != 0)
-                    fail($sformatf("IRQ_STATUS bit %0d read %b, model counter %0d to %0d", i, dut_rdata[i], low, high));
+                  if (model.read_mask[i] ? dut_rdata[i] : dut_rdata[i] ? high == 0 : low != 0)
+                    fail($sformatf("IRQ_STATUS bit %0d read %b, model counter %0d to %0d, mask bit %b", i, dut_rdata[i],
+                                   low, high, model.read_mask[i]));
                 end
             end
             default: ;
@@ -1797,7 +1802,7 @@
     end
     wait_until_edge(e + 12 * 127 + 20);
     counters_expect(none, none, 1 + 2 + 2 + 77 + 1, 1 + 3, 128, 0);
-    read_expect(IRQ_STATUS, 32'h0000_0700);
+    read_expect(IRQ_STATUS, 32'h0000_0400);
     if (dut_irq !== 1'b1) fail("irq low with ERR_FLUSH at 128 and unmasked");
   endtask
 
@@ -1899,8 +1904,9 @@
     write_expect(IRQ_MASK, 32'h0000_0100);
     wait_edges(12);
     if (dut_irq !== 1'b0) fail("irq high with ERR_LATE masked");
-    read_expect(IRQ_STATUS, 32'h0000_0100);
+    read_expect(IRQ_STATUS, '0);
     write_expect(IRQ_MASK, 32'h0000_0000);
+    read_expect(IRQ_STATUS, 32'h0000_0100);
     wait_edges(12);
     if (dut_irq !== 1'b1) fail("irq low after ERR_LATE was unmasked");
 
@@ -2721,10 +2727,8 @@
     if (kind == PLACE_ORDER) wait_until_edge(base + 240);
   endtask
 
-  task automatic test_clear();
-    int phases [10];
-
-    power_on();
+  // the descriptors of every case, stored once
+  task automatic clear_descriptors();
     for (int j = 0; j < 8; j++)
       commit(8'(10 + j), read_descriptor(0, 4'b0001, walk(16 + j, 0, 0), CLEAR_SYNC + FILL_LEAD + 32'(j)));
     commit(LATE_INDEX, read_descriptor(1, 4'b0010, walk(0, 0, 0), CLEAR_SYNC - 500));
@@ -2741,6 +2745,13 @@
       commit(8'(60 + 2 * u), append_descriptor(u, walk(514, 4, 7), CLEAR_SYNC + 20));
       commit(8'(61 + 2 * u), read_descriptor(u, 4'(1 << u), walk(2, 4, 7), CLEAR_SYNC + 22));
     end
+  endtask
+
+  task automatic test_clear();
+    int phases [10];
+
+    power_on();
+    clear_descriptors();
     for (int i = 0; i < 12; i++) clear_counts[i] = 0;
     check_counts();
 
@@ -2787,6 +2798,220 @@
     end
   endtask
 
+  // IRQ_STATUS and the mask
+
+  // Each change counts from the clk edge at which it takes effect: a mask write at axi_clk edge b
+  // from 2b + 1 (axi_clk edge b + 1), an event registered at E from E + 1, a clear written at b from
+  // c = 2b + 2.
+  typedef struct {
+    longint      from;
+    int          counter;
+    bit          nonzero;
+    logic [11:0] mask;
+  } status_change_t;
+
+  status_change_t status_changes [$];
+  bit             status_tracking = 0;
+  int             status_reads = 0;
+  int             irq_changes = 0;
+
+  function automatic void change_mask(longint b, logic [11:0] mask);
+    status_change_t change;
+    change.from = 2 * b + 1;
+    change.counter = -1;
+    change.nonzero = 0;
+    change.mask = mask;
+    status_changes.push_back(change);
+  endfunction
+
+  function automatic void change_count(int i, longint from, bit nonzero);
+    status_change_t change;
+    change.from = from;
+    change.counter = i;
+    change.nonzero = nonzero;
+    change.mask = '0;
+    status_changes.push_back(change);
+  endfunction
+
+  // mask, counters and latest change as of an edge
+  function automatic void status_state(longint mask_at, longint count_at, output logic [11:0] mask,
+                                       output logic [11:0] nonzero, output longint latest);
+    longint mask_from;
+    longint count_from [12];
+    mask = '0;
+    nonzero = '0;
+    latest = -1;
+    mask_from = -1;
+    for (int i = 0; i < 12; i++) count_from[i] = -1;
+    foreach (status_changes[j]) begin
+      status_change_t change;
+      change = status_changes[j];
+      if (change.counter < 0 && change.from <= mask_at && change.from >= mask_from) begin
+        mask = change.mask;
+        mask_from = change.from;
+        if (change.from > latest) latest = change.from;
+      end
+      if (change.counter >= 0 && change.from <= count_at && change.from >= count_from[change.counter]) begin
+        nonzero[change.counter] = change.nonzero;
+        count_from[change.counter] = change.from;
+        if (change.from > latest) latest = change.from;
+      end
+    end
+  endfunction
+
+  // The level that irq takes at axi_clk edge e lasts to clk edge 2e + 1, so it is due once that edge
+  // lies past the latest change plus two axi_clk cycles.
+  always @(negedge clk) begin
+    if (axi_clk === 1'b1) begin
+      logic [11:0] mask;
+      logic [11:0] nonzero;
+      longint      latest;
+      status_state(2 * axi_count - 1, 2 * axi_count - 1, mask, nonzero, latest);
+      irq_rule <= |(nonzero & ~mask);
+      irq_rule_due <= status_tracking && 2 * axi_count > latest + 3;
+    end
+  end
+
+  logic irq_before = 0;
+
+  always @(posedge axi_clk) begin
+    if (status_tracking && dut_irq !== irq_before) irq_changes++;
+    irq_before <= dut_irq;
+  end
+
+  // read with the address handshake at r, against the rule
+  task automatic status_read(logic [15:0] address, longint r);
+    axi_request_t request;
+    logic [11:0]  mask;
+    logic [11:0]  nonzero;
+    longint       latest;
+    logic [31:0]  expected;
+    if (r <= axi_count + 1) plan_faults++;
+    request = request_of(address, '0);
+    request.at_edge = r;
+    queue_read(request);
+    status_state(2 * r - 1, 2 * r, mask, nonzero, latest);
+    expected = {20'd0, address == IRQ_MASK ? mask : nonzero & ~mask};
+    if (last_ar_edge != r || last_rresp !== OKAY || last_rdata !== expected)
+      fail($sformatf("%s read at axi_clk edge %0d (planned %0d) gave %h/%b, the rule gives %h (mask %h, nonzero %h)",
+                     address == IRQ_MASK ? "IRQ_MASK" : "IRQ_STATUS", last_ar_edge, r, last_rdata, last_rresp,
+                     expected, mask, nonzero));
+    status_reads++;
+  endtask
+
+  // A mask write at b with IRQ_STATUS read at b + lag. Lag 0 still sees the old mask, lag 2 shares
+  // its edge with the B handshake and lag 3 follows it. The bench issues reads four edges apart at
+  // the least, one more than the slave needs, so the second read is at b + lag + 4.
+  task automatic mask_step(logic [31:0] data, int lag);
+    axi_request_t request;
+    longint       b;
+    b = axi_count + 3;
+    request = request_of(IRQ_MASK, data);
+    request.check = 1;
+    request.at_edge = b;
+    change_mask(b, data[11:0]);
+    fork
+      queue_write(request);
+      begin
+        status_read(IRQ_STATUS, b + lag);
+        status_read(lag == 0 ? IRQ_STATUS : IRQ_MASK, b + lag + 4);
+      end
+    join
+    if (last_write_edge != b) fail($sformatf("mask write taken at axi_clk edge %0d, planned for %0d", last_write_edge, b));
+  endtask
+
+  // An ARM of LATE_INDEX entering at e registers ERR_LATE at e + 6. The read at r sees the event for
+  // lag 0 and 1.
+  task automatic late_event(int lag);
+    longint r;
+    longint e;
+    r = axi_count + 12;
+    e = 2 * r - 2 + longint'(lag) - 6;
+    arm(LATE_INDEX, e);
+    change_count(ERR_LATE, e + 7, 1);
+    if (clear_counts[ERR_LATE] < 65535) clear_counts[ERR_LATE]++;
+    status_read(IRQ_STATUS, r);
+    wait_until_edge(e + 16);
+  endtask
+
+  // ERR_LATE cleared around a read
+  task automatic late_clear(int lag);
+    longint b;
+    b = axi_count + 3;
+    change_count(ERR_LATE, 2 * b + 2, 0);
+    clear_counts[ERR_LATE] = 0;
+    fork
+      clear_counter(ERR_LATE, b);
+      begin
+        status_read(IRQ_STATUS, b + lag);
+        status_read(IRQ_STATUS, b + lag + 4);
+      end
+    join
+    wait_edges(8);
+  endtask
+
+  task automatic test_irq_status();
+    logic [31:0] fixed [7];
+    logic [31:0] patterns [$];
+    logic [31:0] previous;
+    logic [31:0] scenarios [4];
+    logic [11:0] nonzero;
+
+    power_on();
+    clear_descriptors();
+    for (int i = 0; i < 12; i++) clear_counts[i] = 0;
+
+    // one event each in six counters
+    late_single(0);
+    write_expect(SYNC_VALUE, CLEAR_SYNC);
+    place(PLACE_OVF, 1, 0);
+    place(PLACE_OVF, 3, 0);
+    place(PLACE_BUSY, 2, 0);
+    place(PLACE_FLUSH, 0, 0);
+    place(PLACE_XBAR, 0, 0);
+    wait_edges(40);
+    for (int i = 0; i < 12; i++) nonzero[i] = clear_counts[i] != 0;
+    if (nonzero != 12'hd4a) fail($sformatf("counters not zero after the events %h, expected d4a", nonzero));
+
+    status_changes.delete();
+    change_mask(0, '0);
+    for (int i = 0; i < 12; i++) change_count(i, 0, nonzero[i]);
+    status_tracking = 1;
+
+    // none, all, reserved bits, alternating, the counting set and its complement, single bits
+    fixed = '{32'h0000_0000, 32'h0000_0fff, 32'hffff_f000, 32'h0000_0555, 32'h0000_0aaa, 32'h0000_0d4a,
+              32'h0000_02b5};
+    foreach (fixed[j]) patterns.push_back(fixed[j]);
+    for (int i = 0; i < 12; i++) patterns.push_back(32'(1 << i));
+    for (int i = 0; i < 12; i++) patterns.push_back(32'h0000_0fff & ~32'(1 << i));
+    patterns.push_back(32'h0000_0fff);
+    patterns.push_back(32'h0000_0000);
+
+    // each change and its way back, at every lag
+    previous = '0;
+    foreach (patterns[j]) begin
+      for (int lag = 0; lag < 4; lag++) begin
+        mask_step(previous, lag);
+        mask_step(patterns[j], lag);
+      end
+      previous = patterns[j];
+    end
+
+    // ERR_LATE alone, beside ERR_FLUSH, masked, all masked
+    scenarios = '{32'h0000_0eff, 32'h0000_0aff, 32'h0000_0100, 32'h0000_0fff};
+    foreach (scenarios[k])
+      for (int lag = 0; lag < 4; lag++) begin
+        mask_step(scenarios[k], 1);
+        late_clear(lag);
+        late_event(lag);
+      end
+    mask_step('0, 3);
+    check_counts();
+    status_tracking = 0;
+    $display("irq_status: %0d reads of IRQ_STATUS and IRQ_MASK, %0d changes of irq", status_reads, irq_changes);
+    if (irq_changes < 20) fail($sformatf("irq changed only %0d times", irq_changes));
+  endtask
+
   process random_process;
 
   initial begin
@@ -2810,6 +3035,7 @@
       "reset_sweep": test_reset_sweep();
       "random": test_random();
       "clear": test_clear();
+      "irq_status": test_irq_status();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_edges(40);
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -456,7 +456,7 @@
      - IRQ_STATUS
      - R
      - 0
-     - bit i is set when error counter i is not zero
+     - bit i is set when error counter i is not zero and bit i of IRQ_MASK is 0
    * - 0x0040 + 4i, i = 0 to 11
      - ERR_COUNT[i]
      - R, W clears
@@ -496,7 +496,8 @@
 Any other address answers SLVERR; a read of it returns zero and a write changes nothing. A write
 to a read-only register answers OKAY and changes nothing, and a read of DESC_COMMIT returns zero.
 Address bits [1:0] are ignored. Reserved bits read as zero. ``irq`` is high when any counter that
-is not masked is not zero, at most two ``axi_clk`` cycles after the count or the mask changes.
+is not masked is not zero, at most two ``axi_clk`` cycles after the count or the mask changes, and
+IRQ_STATUS names those counters.
 
 Error counters
 ~~~~~~~~~~~~~~
@@ -533,8 +534,17 @@
 with every event registered up to and including the ``clk`` edge that coincides with ``axi_clk``
 edge r. A read of a counter whose clear takes effect at edge b + 1 = r therefore returns zero.
 
+A write to IRQ_MASK takes effect at the ``axi_clk`` edge b + 1 too, and the two cycles allowed to
+``irq`` after a mask change count from that edge. A read of IRQ_MASK or IRQ_STATUS whose address
+handshake is at ``axi_clk`` edge r uses the mask in effect at edge r. A read at edge b + 1 or later
+sees the new mask, so a read whose address handshake is at or after the write's B handshake
+always sees it, and a read at edge b or earlier sees the old mask. Bit i of IRQ_STATUS is 1 when a
+read of ERR_COUNT[i] at the same edge r would return a count that is not zero and bit i of the mask
+in effect at edge r is 0.
+
 Releases 1.0 and 1.1 cleared the counter at edges c and c + 1, so the events registered at edge c
-were lost.
+were lost. Releases up to 1.3 set bit i of IRQ_STATUS whenever counter i was not zero, whatever the
+mask.
 
 Handshakes and timing
 ~~~~~~~~~~~~~~~~~~~~~
