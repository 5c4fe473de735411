module kvsu_desc_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        synchronized,
  input  logic [31:0] counter_ahead,
  input  logic        sync_load,
  input  logic [31:0] read_start,
  input  logic        desc_valid,
  input  logic [31:0] desc_start,
  input  logic        desc_kind,
  input  logic [1:0]  desc_partition,
  input  logic [67:0] desc_body,
  output logic        dispatch_valid,
  output logic        dispatch_kind,
  output logic [1:0]  dispatch_partition,
  output logic [67:0] dispatch_body,
  output logic        late,
  output logic        full,
  output logic        flushed
);

  typedef struct packed {
    logic [31:0] start;
    logic        kind;
    logic [1:0]  partition;
    logic [67:0] body;
  } entry_t;

  logic [3:0]       count;
  logic [7:0]       entry_clk;
  entry_t [7:0]     entry;
  entry_t [7:0]     shifted;
  entry_t           incoming;
  logic [2:0]       write_slot;
  logic             last_valid;
  logic [31:0]      last_start;
  logic             last_clk;
  logic             start_now;
  logic             start_next;
  logic             head_due;
  logic             second_due;
  logic             dispatch_clk;

  logic [31:0]      lead;
  logic [31:0]      spacing_last;
  logic [31:0]      spacing_previous;
  logic             lead_ok;
  logic             last_ok;
  logic             previous_ok;
  logic             enqueued;
  logic             in_order;
  logic             fails_late;
  logic             queue_full;
  logic             passes;
  logic             enqueue;

  // admission rules, compared a cycle early
  // the start is compared as it leaves the macro, with the counter of the check cycle and with
  // both starts that can be the last accepted by then, the one held and the one checked now
  assign lead = read_start - counter_ahead;
  assign spacing_last = read_start - last_start;
  assign spacing_previous = read_start - desc_start;

  always_ff @(posedge clk) begin
    lead_ok <= ~lead[31] & (lead[30:0] > 31'd1);
    last_ok <= ~spacing_last[31] & (spacing_last != '0);
    previous_ok <= ~spacing_previous[31] & (spacing_previous != '0);
    enqueued <= enqueue;
  end

  assign in_order = ~last_valid | (enqueued ? previous_ok : last_ok);
  assign fails_late = ~synchronized | ~lead_ok | ~in_order;
  assign queue_full = count[3];
  assign passes = desc_valid & ~fails_late & ~queue_full;
  assign enqueue = passes & ~sync_load;

  // error events, a flush counting when it drops a queued stream or the arriving one
  assign late = desc_valid & fails_late;
  assign full = desc_valid & ~fails_late & queue_full;
  assign flushed = sync_load & (passes | (count > {3'b000, start_now}));

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (sync_load) begin
      count <= '0;
    end else begin
      count <= count + {3'b000, enqueue} - {3'b000, start_now};
    end
  end

  // last accepted start
  // It binds only while its stream is queued. Once that stream has started the queue is empty,
  // and the lead rule alone keeps a new start after it, however long ago that was.
  assign last_valid = count != 4'd0;

  kvsu_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (enqueue),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_start <= desc_start;
  end

  // entries, head at 0
  // every entry below the top shifts when the head starts, and the slot that a new descriptor
  // would take is loaded even when none is accepted, as that slot is empty then
  assign incoming = '{start: desc_start, kind: desc_kind, partition: desc_partition, body: desc_body};
  assign shifted = {entry[7], entry[7:1]};
  assign write_slot = start_now ? count[2:0] - 3'd1 : count[2:0];

  for (genvar i = 0; i < 8; i++) begin : g_entry
    kvsu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((enqueue & (write_slot == 3'(i))) | (start_now & (i < 7))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    entry_t held;

    always_ff @(posedge entry_clk[i]) begin
      if (write_slot == 3'(i)) begin
        held <= incoming;
      end else begin
        held <= shifted[i];
      end
    end

    assign entry[i] = held;
  end

  // start match, one cycle ahead
  // the compare uses the counter and the head of the next cycle
  // a descriptor enqueued at edge n starts at n + 1 or later, which leaves a cycle for its compare
  assign head_due = entry[0].start == counter_ahead;
  assign second_due = entry[1].start == counter_ahead;
  assign start_next = ~sync_load & (start_now ? ((count > 4'd1) & second_due) : ((count != 4'd0) & head_due));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_now <= 1'b0;
    end else begin
      start_now <= start_next;
    end
  end

  // dispatch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
    end else begin
      dispatch_valid <= start_now;
    end
  end

  kvsu_clock_gate u_dispatch_gate (
    .clk       (clk),
    .enable    (start_now),
    .scan_en   (scan_en),
    .gated_clk (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_kind <= entry[0].kind;
    dispatch_partition <= entry[0].partition;
    dispatch_body <= entry[0].body;
  end

endmodule
