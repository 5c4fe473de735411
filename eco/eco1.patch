diff -ruN a/model/kvsu_model.sv b/model/kvsu_model.sv
--- a/model/kvsu_model.sv
+++ b/model/kvsu_model.sv
@@ -154,14 +154,15 @@
   logic [127:0]  readback_data;
   bit            readback_known;
 
-  // error counters, kept as a range where the unit's own timing is not fixed
+  // error counters, kept as a range where a reset makes the outcome of a clear open
   int     count_low [12];
   int     count_high [12];
   int     low_history [12][HISTORY];
   int     high_history [12][HISTORY];
-  longint clear_until [12];
+  longint keep_from [12];
   longint clear_axi_edge [12];
   int     clear_saved_high [12];
+  bit     clear_stopped [12];
   longint event_edges [12][8];
   int     event_slot [12];
   bit     clear_request [12];
@@ -246,10 +247,11 @@
       end
       for (int h = 0; h < 8; h++) event_edges[i][h] = -100;
       event_slot[i] = 0;
-      clear_until[i] = -100;
+      keep_from[i] = -100;
       clear_request[i] = 0;
       clear_axi_edge[i] = -100;
       clear_saved_high[i] = 0;
+      clear_stopped[i] = 0;
     end
     read_kind = 0;
     read_counter = 0;
@@ -301,30 +303,43 @@
 
   // error counters
 
+  // The model registers some events a few edges away from the interface manual's edge: ERR_OVF at
+  // t + 3, ERR_BUSY at dispatch (S + 1) and ERR_XBAR at the east port register (s + 5).
+  function automatic int event_skew(int i);
+    if (i < ERR_BUSY) return -1;
+    if (i < ERR_LATE) return -4;
+    if (i == ERR_XBAR) return 1;
+    return 0;
+  endfunction
+
   task automatic count_event(int i);
-    longint n;
-    n = edge_index;
-    event_edges[i][event_slot[i]] = n;
+    event_edges[i][event_slot[i]] = edge_index;
     event_slot[i] = (event_slot[i] + 1) % 8;
-    if (n <= clear_until[i]) begin
-      if (count_high[i] < 16'hffff) count_high[i]++;
-    end else begin
-      if (count_low[i] < 16'hffff) count_low[i]++;
-      if (count_high[i] < 16'hffff) count_high[i]++;
+    if (edge_index < keep_from[i]) begin
+      // cleared, unless a reset stopped the clear
+      if (clear_stopped[i]) begin
+        if (count_high[i] < 16'hffff) count_high[i]++;
+      end else if (clear_saved_high[i] < 16'hffff) begin
+        clear_saved_high[i]++;
+      end
+      return;
     end
+    if (count_low[i] < 16'hffff) count_low[i]++;
+    if (count_high[i] < 16'hffff) count_high[i]++;
   endtask
 
-  // The unit's own clear edges and event edges can sit a few cycles away from
-  // the model's, so events near a clear only widen the range.
+  // The clear keeps exactly the events from clk edge c on, and c is two edges after the one at
+  // which the model takes the write. Events the model registered early are counted again.
   task automatic count_clear(int i);
-    int recent;
-    recent = 0;
+    int kept;
+    kept = 0;
+    keep_from[i] = edge_index + 2 + longint'(event_skew(i));
     for (int h = 0; h < 8; h++)
-      if (event_edges[i][h] >= edge_index - 5 && event_edges[i][h] < edge_index) recent++;
+      if (event_edges[i][h] >= keep_from[i] && event_edges[i][h] < edge_index) kept++;
     clear_saved_high[i] = count_high[i];
-    count_low[i] = 0;
-    count_high[i] = recent;
-    clear_until[i] = edge_index + 5;
+    clear_stopped[i] = 0;
+    count_low[i] = kept;
+    count_high[i] = kept;
   endtask
 
   // resets
@@ -366,8 +381,9 @@
     for (int i = 0; i < 12; i++) begin
       count_low[i] = 0;
       count_high[i] = 0;
-      clear_until[i] = -100;
+      keep_from[i] = -100;
       clear_request[i] = 0;
+      clear_stopped[i] = 0;
     end
     for (int k = 0; k < 4; k++) begin
       east_valid[k] = 0;
@@ -700,7 +716,8 @@
       macro_op_due.push_back(n + 1);
       port_used = 1;
     end
-    while (axi_requests.size() > 0 && axi_requests[0].since <= n - 1) begin
+    // a commit or read-back holds the fetch at the 4th clk edge after its handshake's own edge
+    while (axi_requests.size() > 0 && axi_requests[0].since <= n - 3) begin
       port_request_t r;
       r = axi_requests.pop_front();
       r.since = n;
@@ -818,9 +835,11 @@
       // slave at that edge may have stopped it: the count may also have stayed.
       if (axi_low_edges == 3)
         for (int i = 0; i < 12; i++)
-          if (clear_axi_edge[i] == axi_index - 1)
+          if (clear_axi_edge[i] == axi_index - 1) begin
             count_high[i] = count_high[i] + clear_saved_high[i] > 16'hffff ? 16'hffff
                                                                            : count_high[i] + clear_saved_high[i];
+            clear_stopped[i] = 1;
+          end
       foreach (axi_requests[j]) if (!axi_requests[j].readback) desc_known[axi_requests[j].index] = 0;
       foreach (port_pending[j]) if (!port_pending[j].readback) desc_known[port_pending[j].index] = 0;
       foreach (macro_ops[j]) if (!macro_ops[j].readback) desc_known[macro_ops[j].index] = 0;
diff -ruN a/rtl/top/kvsu_error_counters.sv b/rtl/top/kvsu_error_counters.sv
--- a/rtl/top/kvsu_error_counters.sv
+++ b/rtl/top/kvsu_error_counters.sv
@@ -14,6 +14,7 @@
 );
 
   logic [11:0][1:0] step;
+  logic             clear_seen;
 
   // events are registered first, as they come from across the block
   always_ff @(posedge clk) begin
@@ -31,6 +32,13 @@
     end
   end
 
+  // A clear is held for one axi_clk cycle, so it is seen at two clk edges. Only the first clears,
+  // and the second counts as usual, so that the event registered at the first edge is kept. Two
+  // clears are at least three axi_clk cycles apart, so one register serves all twelve counters.
+  always_ff @(posedge clk) begin
+    clear_seen <= |clear;
+  end
+
   // saturating counters, a clear winning over an event
   for (genvar i = 0; i < 12; i++) begin : g_counter
     logic [15:0] value;
@@ -41,7 +49,7 @@
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         value <= '0;
-      end else if (clear[i]) begin
+      end else if (clear[i] & ~clear_seen) begin
         value <= '0;
       end else if (sum[16]) begin
         value <= 16'hffff;
diff -ruN a/tb/kvsu_tb.sv b/tb/kvsu_tb.sv
--- a/tb/kvsu_tb.sv
+++ b/tb/kvsu_tb.sv
@@ -276,8 +276,8 @@
     string name;
     name = "";
     void'($value$plusargs("test=%s", name));
-    // the axi run holds a clash for 65,536 cycles to saturate an error counter
-    limit_ns = (name == "axi" ? 110000.0 : 40000.0) * period_ns;
+    // the axi and clear runs saturate an error counter, which takes 65,536 cycles
+    limit_ns = (name == "axi" || name == "clear" ? 110000.0 : 40000.0) * period_ns;
     #(limit_ns);
     fail("watchdog expired");
     finish_bench();
@@ -402,6 +402,8 @@
   logic [31:0] last_rdata;
   longint      last_b_edge;
   longint      last_r_edge;
+  longint      last_write_edge;
+  longint      last_ar_edge;
 
   task automatic axi_wait();
     @(negedge clk);
@@ -551,6 +553,7 @@
       end
     end
     b_edge = axi_count;
+    last_write_edge = b_edge;
     seen_edge = -1;
     cycles = 0;
     forever begin
@@ -621,6 +624,7 @@
     end
     s_axi_arvalid = 0;
     r_edge = axi_count;
+    last_ar_edge = r_edge;
     seen_edge = -1;
     cycles = 0;
     forever begin
@@ -2413,6 +2417,376 @@
     for (int i = 0; i < 12; i++) axi_read(ERR_COUNT + 16'(4 * i));
   endtask
 
+  // counter clears
+
+  // The run stores every descriptor once, with starts counted from CLEAR_SYNC, and each case that
+  // needs the counter loads it with a SYNC of its own, so that the queue starts empty.
+  localparam logic [31:0] CLEAR_SYNC = 32'd10000;
+  localparam int          FILL_LEAD = 120;
+  localparam logic [7:0]  LATE_INDEX = 8'd20;
+  localparam logic [7:0]  FULL_INDEX = 8'd21;
+  localparam logic [7:0]  PROBE_INDEX = 8'd30;
+  localparam logic [7:0]  FLUSH_INDEX = 8'd70;
+
+  typedef enum int {QUEUE_DROP, FIFO_DROP, BOTH_DROPS, FULL_STREAM, FULL_LONG} full_case_t;
+  typedef enum int {PLACE_XBAR, PLACE_BUSY, PLACE_OVF, PLACE_FLUSH, PLACE_ORDER} place_t;
+
+  int         clear_counts [12];
+  int         event_counters [$];
+  longint     event_edges [$];
+  longint     arm_edges [$];
+  logic [7:0] arm_indices [$];
+  longint     arm_fetches [$];
+  bit         port_taken [longint];
+  int         steal_lag = -1;
+
+  function automatic void note(int i, longint at_edge);
+    event_counters.push_back(i);
+    event_edges.push_back(at_edge);
+  endfunction
+
+  // the noted events into the expected counts; the cleared counter keeps those from edge c on
+  function automatic void settle(int cleared, longint c);
+    if (cleared >= 0) clear_counts[cleared] = 0;
+    foreach (event_counters[j])
+      if ((event_counters[j] != cleared || event_edges[j] >= c) && clear_counts[event_counters[j]] < 65535)
+        clear_counts[event_counters[j]]++;
+    event_counters.delete();
+    event_edges.delete();
+  endfunction
+
+  task automatic check_counts();
+    axi_request_t request;
+    request = request_of(ERR_COUNT, '0);
+    request.job = COUNTERS;
+    expected_counts = clear_counts;
+    queue_read(request);
+  endtask
+
+  // Axi_clk edge a is clk edge 2a - 1 in the bench's counts. A write to ERR_COUNT[i] with its
+  // handshake at axi_clk edge b takes effect at b + 1, so its first clk edge c is 2b + 2.
+  task automatic clear_counter(int i, longint b);
+    if (b <= axi_count + 1) plan_faults++;
+    axi_write(ERR_COUNT + 16'(4 * i), $urandom, 0, 0, 0, b);
+    if (last_write_edge != b || last_bresp !== OKAY)
+      fail($sformatf("clear of ERR_COUNT[%0d] taken at axi_clk edge %0d and answered %b, planned for %0d", i,
+                     last_write_edge, last_bresp, b));
+  endtask
+
+  // a read with its handshake at axi_clk edge r sees the events registered up to clk edge 2r - 1,
+  // and after a clear only those from c on, which is open for 2r = c
+  task automatic count_at(int i, longint r, int value);
+    axi_request_t request;
+    if (r <= axi_count + 1) plan_faults++;
+    request = request_of(ERR_COUNT + 16'(4 * i), 32'(value));
+    request.check = 1;
+    request.at_edge = r;
+    queue_read(request);
+    if (last_ar_edge != r)
+      fail($sformatf("read of ERR_COUNT[%0d] taken at axi_clk edge %0d, planned for %0d", i, last_ar_edge, r));
+  endtask
+
+  // a read-back takes the descriptor macro port for one cycle
+  task automatic take_port(longint r);
+    if (r <= axi_count + 1) plan_faults++;
+    axi_read(DESC_READ + 16'(16 * PROBE_INDEX), 0, r);
+    if (last_ar_edge != r) fail($sformatf("read-back taken at axi_clk edge %0d, planned for %0d", last_ar_edge, r));
+  endtask
+
+  function automatic void add_arm(longint at_edge, logic [7:0] index);
+    arm_edges.push_back(at_edge);
+    arm_indices.push_back(index);
+  endfunction
+
+  // The fetch edge of each ARM, or -1 where the full FIFO drops it. An ARM enters the FIFO at e + 2,
+  // and the head leaves at every edge whose cycle no read-back takes the macro port.
+  function automatic void walk_fifo();
+    int fifo [$];
+    int next;
+    arm_fetches.delete();
+    foreach (arm_edges[j]) arm_fetches.push_back(-1);
+    next = 0;
+    for (longint n = arm_edges[0] + 2; next < arm_edges.size() || fifo.size() > 0; n++) begin
+      int held;
+      held = fifo.size();
+      if (held > 0 && !port_taken.exists(n)) arm_fetches[fifo.pop_front()] = n;
+      if (next < arm_edges.size() && arm_edges[next] + 2 == n) begin
+        if (held < 4) fifo.push_back(next);
+        next++;
+      end
+    end
+  endfunction
+
+  // plans the ARMs and notes what each registers: a drop at the full FIFO, or its check at f + 3
+  function automatic void play_arms(bit synced);
+    walk_fifo();
+    foreach (arm_edges[j]) begin
+      arm(arm_indices[j], arm_edges[j]);
+      if (arm_fetches[j] < 0) note(ERR_FULL, arm_edges[j] + 2);
+      else if (!synced || arm_indices[j] == LATE_INDEX) note(ERR_LATE, arm_fetches[j] + 3);
+      else if (arm_indices[j] == FULL_INDEX) note(ERR_FULL, arm_fetches[j] + 3);
+    end
+    arm_edges.delete();
+    arm_indices.delete();
+    port_taken.delete();
+  endfunction
+
+  // before any SYNC every ARM is late; one registers at c + d
+  task automatic late_single(int d);
+    longint b;
+    longint c;
+    b = axi_count + 12;
+    c = 2 * b + 2;
+    add_arm(c + d - 6, LATE_INDEX);
+    play_arms(0);
+    clear_counter(ERR_LATE, b);
+    wait_until_edge(c + 16);
+    settle(ERR_LATE, c);
+    check_counts();
+  endtask
+
+  // late ARMs in consecutive cycles, the first registering `phase` edges before c
+  task automatic late_burst(int phase, int length);
+    longint b;
+    longint c;
+    b = axi_count + 16 + phase / 2;
+    c = 2 * b + 2;
+    for (int k = 0; k < length; k++) add_arm(c - phase - 6 + k, LATE_INDEX);
+    play_arms(0);
+    clear_counter(ERR_LATE, b);
+    wait_until_edge(c - phase + length + 16);
+    settle(ERR_LATE, c);
+    check_counts();
+  endtask
+
+  // ERR_LATE from zero to past 65,535 with one ARM in every cycle, cleared while it stays saturated;
+  // reads on the way see the count at their own edge
+  task automatic late_saturate();
+    int     at_clear;
+    int     total;
+    longint b;
+    longint c;
+    longint first;
+    b = axi_count + 4;
+    clear_counter(ERR_LATE, b);
+    settle(ERR_LATE, 2 * b + 2);
+
+    // event k registers at first + 5 + k, and event at_clear at c
+    at_clear = 65546;
+    total = at_clear + 40;
+    first = edge_count + 20;
+    if ((first + 5 + longint'(at_clear)) % 2 != 0) first++;
+    c = first + 5 + longint'(at_clear);
+    b = c / 2 - 1;
+    for (int k = 0; k < total; k++) add_arm(first + longint'(k), LATE_INDEX);
+    play_arms(0);
+    fork
+      begin
+        count_at(ERR_LATE, b - 8, 'hfff7);
+        count_at(ERR_LATE, b - 4, 'hffff);
+        count_at(ERR_LATE, b, 'hffff);
+        count_at(ERR_LATE, b + 5, 8);
+      end
+      clear_counter(ERR_LATE, b);
+    join
+    wait_until_edge(c + 60);
+    settle(ERR_LATE, c);
+    check_counts();
+  endtask
+
+  // The manual leaves open in which cycle a read-back takes the port. An ARM at the minimum lead
+  // that enters at base + 15 is late exactly when its fetch, due at base + 18, has to wait.
+  task automatic find_steal_lag();
+    int late;
+    int lates;
+    lates = 0;
+    late = clear_counts[ERR_LATE];
+    for (int lag = 0; lag < 8; lag++) begin
+      longint base;
+      base = edge_count + 30;
+      if ((base + 19 - longint'(lag)) % 2 != 0) base++;
+      plan_sync(base, CLEAR_SYNC);
+      arm(PROBE_INDEX, base + 15);
+      take_port((base + 19 - longint'(lag)) / 2);
+      wait_until_edge(base + 60);
+      axi_read(ERR_COUNT + 16'(4 * ERR_LATE));
+      if (last_rdata !== 32'(late)) begin
+        steal_lag = lag;
+        lates++;
+      end
+      late = int'(last_rdata);
+    end
+    $display("read-back holds the fetch at clk edge %0d after its handshake", steal_lag);
+    if (lates != 1) fail($sformatf("%0d read-backs made an ARM at the minimum lead late, expected 1", lates));
+    clear_counts[ERR_LATE] += lates;
+  endtask
+
+  // Eight queued streams fill the queue, and ARMs follow in consecutive cycles. In all but the
+  // first case three read-backs each hold one fetch, which takes the FIFO from one entry to four,
+  // so that the ARM written at x is dropped there. ARMs of LATE_INDEX are late, and those of
+  // FULL_INDEX find the queue full. The long case adds 100 to ERR_FULL without a clear.
+  task automatic full_run(full_case_t kind, int d);
+    longint b;
+    longint c;
+    longint x;
+    longint base;
+    longint first_read;
+    b = axi_count + 40;
+    c = 2 * b + 2;
+    x = c + d;
+    base = x - (kind == QUEUE_DROP ? 30 : 55);
+    first_read = (x - steal_lag) / 2 - 16;
+    plan_sync(base, CLEAR_SYNC);
+    for (int j = 0; j < 8; j++) add_arm(base + 4 + j, 8'(10 + j));
+    if (kind == QUEUE_DROP) begin
+      add_arm(x - 6, FULL_INDEX);
+    end else begin
+      for (int t = 0; t < 3; t++) port_taken[2 * (first_read + 8 * t) - 1 + steal_lag] = 1;
+      for (longint e = base + 12; e <= (kind == FULL_LONG ? base + 111 : x + 3); e++)
+        add_arm(e, kind == FULL_STREAM || kind == FULL_LONG ? FULL_INDEX : LATE_INDEX);
+      // the ARM fetched at x - 3 checks at x, beside the drop at the FIFO
+      if (kind == BOTH_DROPS) begin
+        walk_fifo();
+        foreach (arm_fetches[j]) if (arm_fetches[j] == x - 3) arm_indices[j] = FULL_INDEX;
+      end
+    end
+    play_arms(1);
+    fork
+      if (kind != FULL_LONG) clear_counter(ERR_FULL, b);
+      if (kind != QUEUE_DROP) for (int t = 0; t < 3; t++) take_port(first_read + 8 * t);
+    join
+    wait_until_edge(base + FILL_LEAD + 40);
+    settle(kind == FULL_LONG ? -1 : ERR_FULL, c);
+    check_counts();
+  endtask
+
+  // One event at c + d: a crossbar clash on stream `unit`, a read stream that partition `unit`
+  // drops as busy, an append beat dropped at its full buffer, a SYNC that drops a queued stream, or
+  // an ARM whose start lies behind that of the ARM queued in the cycle before. That queued stream
+  // starts only after the counts are read, so that a late ARM taken into the queue would show.
+  task automatic place(place_t kind, int unit, int d);
+    int         counter;
+    int         offset;
+    logic [7:0] index;
+    longint     b;
+    longint     c;
+    longint     base;
+    case (kind)
+      PLACE_XBAR: begin
+        counter = ERR_XBAR;
+        offset = 33;
+        index = 8'(40 + 2 * unit);
+      end
+      PLACE_BUSY: begin
+        counter = ERR_BUSY + unit;
+        offset = 28;
+        index = 8'(50 + 2 * unit);
+      end
+      PLACE_OVF: begin
+        counter = ERR_OVF + unit;
+        offset = 37;
+        index = 8'(60 + 2 * unit);
+      end
+      PLACE_FLUSH: begin
+        counter = ERR_FLUSH;
+        offset = 22;
+        index = FLUSH_INDEX;
+      end
+      default: begin
+        counter = ERR_LATE;
+        offset = 16;
+        index = PROBE_INDEX;
+      end
+    endcase
+    b = axi_count + 30;
+    c = 2 * b + 2;
+    base = c + d - longint'(offset);
+    plan_sync(base, CLEAR_SYNC);
+    if (kind == PLACE_FLUSH) begin
+      arm(index, base + 4);
+      plan_sync(base + 20, CLEAR_SYNC);
+    end else if (kind == PLACE_ORDER) begin
+      arm(FLUSH_INDEX, base + 9);
+      arm(index, base + 10);
+    end else begin
+      arm(index, base + 10);
+      arm(index + 8'd1, base + (kind == PLACE_OVF ? 12 : 11));
+      if (kind == PLACE_OVF) for (int m = 0; m < 8; m++) plan_beat(base + 26 + longint'(m), random_beat());
+    end
+    note(counter, base + longint'(offset));
+    clear_counter(counter, b);
+    wait_until_edge(base + 80);
+    settle(counter, c);
+    check_counts();
+    if (kind == PLACE_ORDER) wait_until_edge(base + 240);
+  endtask
+
+  task automatic test_clear();
+    int phases [10];
+
+    power_on();
+    for (int j = 0; j < 8; j++)
+      commit(8'(10 + j), read_descriptor(0, 4'b0001, walk(16 + j, 0, 0), CLEAR_SYNC + FILL_LEAD + 32'(j)));
+    commit(LATE_INDEX, read_descriptor(1, 4'b0010, walk(0, 0, 0), CLEAR_SYNC - 500));
+    commit(FULL_INDEX, read_descriptor(2, 4'b0100, walk(0, 0, 0), CLEAR_SYNC + 1000));
+    commit(PROBE_INDEX, read_descriptor(3, 4'b1000, walk(0, 0, 0), CLEAR_SYNC + 20));
+    commit(FLUSH_INDEX, read_descriptor(0, 4'b0001, walk(0, 0, 0), CLEAR_SYNC + 200));
+    for (int u = 0; u < 4; u++) begin
+      // a clash on stream u in the second beat of the first stream
+      commit(8'(40 + 2 * u), read_descriptor(2 * (u % 2), 4'(1 << u), walk(0, 1, 1), CLEAR_SYNC + 20));
+      commit(8'(41 + 2 * u), read_descriptor(2 * (u % 2) + 1, 4'(1 << u), walk(0, 0, 0), CLEAR_SYNC + 21));
+      commit(8'(50 + 2 * u), read_descriptor(u, 4'(1 << u), walk(0, 1, 3), CLEAR_SYNC + 20));
+      commit(8'(51 + 2 * u), read_descriptor(u, 4'(1 << u), walk(8, 0, 0), CLEAR_SYNC + 21));
+      // eight beats, each meeting a read of sub-bank 2, so that the eighth finds the buffer full
+      commit(8'(60 + 2 * u), append_descriptor(u, walk(514, 4, 7), CLEAR_SYNC + 20));
+      commit(8'(61 + 2 * u), read_descriptor(u, 4'(1 << u), walk(2, 4, 7), CLEAR_SYNC + 22));
+    end
+    for (int i = 0; i < 12; i++) clear_counts[i] = 0;
+    check_counts();
+
+    // unsynchronized
+    for (int d = -2; d <= 2; d++) late_single(d);
+    phases = '{-2, -1, 0, 1, 2, 9, 18, 19, 20, 21};
+    foreach (phases[j]) late_burst(phases[j], 20);
+    late_saturate();
+
+    write_expect(SYNC_VALUE, CLEAR_SYNC);
+    find_steal_lag();
+    for (int d = -2; d <= 2; d++) full_run(QUEUE_DROP, d);
+    // a read-back holds the fetch at a fixed clk edge parity, which halves the offsets
+    if (steal_lag >= 0) begin
+      for (int d = -2; d <= 2; d++)
+        if ((d - steal_lag) % 2 == 0) begin
+          full_run(FIFO_DROP, d);
+          full_run(BOTH_DROPS, d);
+        end
+      for (int d = -3; d <= 2; d++) if ((d - steal_lag) % 2 == 0) full_run(FULL_STREAM, d);
+    end
+
+    for (int d = -2; d <= 2; d++) begin
+      place(PLACE_FLUSH, 0, d);
+      place(PLACE_ORDER, 0, d);
+    end
+    for (int unit = 0; unit < 4; unit++)
+      for (int d = -2; d <= 2; d++) begin
+        place(PLACE_XBAR, unit, d);
+        place(PLACE_BUSY, unit, d);
+        place(PLACE_OVF, unit, d);
+      end
+
+    if (steal_lag >= 0) full_run(FULL_LONG, steal_lag % 2);
+
+    // each counter cleared alone while the others hold their counts
+    for (int i = 0; i < 12; i++) if (clear_counts[i] == 0) fail($sformatf("ERR_COUNT[%0d] zero before the lone clears", i));
+    for (int i = 0; i < 12; i++) begin
+      longint b;
+      b = axi_count + 4;
+      clear_counter(i, b);
+      settle(i, 2 * b + 2);
+      check_counts();
+    end
+  endtask
+
   process random_process;
 
   initial begin
@@ -2435,6 +2809,7 @@
       "reset_both": test_reset_both();
       "reset_sweep": test_reset_sweep();
       "random": test_random();
+      "clear": test_clear();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_edges(40);
