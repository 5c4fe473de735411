module kvsu_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         app_valid,
  input  logic [255:0] app_data,
  input  logic         cmd_valid,
  input  logic [15:0]  cmd_data,
  output logic         st_key0_valid,
  output logic [255:0] st_key0_data,
  output logic         st_val0_valid,
  output logic [255:0] st_val0_data,
  output logic         st_key1_valid,
  output logic [255:0] st_key1_data,
  output logic         st_val1_valid,
  output logic [255:0] st_val1_data,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  localparam int APPEND_DEPTH = 7;
  localparam int QUEUE_DEPTH = 8;
  localparam int FIFO_DEPTH = 4;
  localparam longint READ_DISPATCH = 6;
  localparam longint READ_LATENCY = 5;
  localparam longint HISTORY = 32;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // error counter numbers
  localparam int ERR_OVF = 0;
  localparam int ERR_BUSY = 4;
  localparam int ERR_LATE = 8;
  localparam int ERR_FULL = 9;
  localparam int ERR_FLUSH = 10;
  localparam int ERR_XBAR = 11;

  typedef struct packed {
    longint      first;
    int          beats;
    logic [63:0] walk;
    logic [3:0]  mask;
  } read_run_t;

  typedef struct packed {
    longint       t;
    logic [9:0]   address;
    logic [255:0] data;
    logic         known;
  } beat_t;

  typedef struct packed {
    longint       due;
    longint       t;
    logic [1:0]   partition;
    logic [9:0]   address;
    logic [255:0] data;
    logic         known;
    logic         direct;
  } write_t;

  typedef struct packed {
    longint     due;
    logic [3:0] opcode;
    logic [7:0] operand;
  } command_t;

  typedef struct packed {
    longint       read_edge;
    longint       check_edge;
    logic [7:0]   index;
    logic [127:0] descriptor;
    logic         known;
  } fetch_t;

  typedef struct packed {
    longint       since;
    logic         readback;
    logic [7:0]   index;
    logic [127:0] descriptor;
  } port_request_t;

  // storage that survives reset
  logic [255:0] bank_data [4][1024];
  bit           bank_known [4][1024];
  longint       bank_direct_t [4][1024];
  logic [127:0] desc_data [256];
  bit           desc_known [256];

  // time
  logic   axi_level;
  longint edge_index;
  longint axi_index;
  bit     core_in_reset;
  int     core_low_edges;
  int     core_high_edges;
  bit     lost;

  // read side
  read_run_t    read_runs [4][$];
  bit           read_busy [4];
  longint       read_last [4];
  logic [3:0]   hist_mask [8][4];
  logic [255:0] hist_data [8][4];
  bit           hist_known [8][4];
  bit           hist_fresh [8][4];

  // append side
  bit          append_active [4];
  longint      append_first [4];
  int          append_beats [4];
  int          append_taken [4];
  logic [63:0] append_walk [4];
  beat_t       append_pipe [4][$];
  beat_t       append_buffer [4][$];
  write_t      write_queue [$];

  // sequencer
  logic [31:0]   counter;
  bit            synced;
  command_t      command_pipe [$];
  logic [7:0]    command_fifo [$];
  fetch_t        fetches [$];
  logic [127:0]  desc_queue [$];
  logic [31:0]   start_last;
  port_request_t axi_requests [$];
  port_request_t port_pending [$];
  port_request_t macro_ops [$];
  longint        macro_op_due [$];
  logic [127:0]  readback_data;
  bit            readback_known;

  // error counters, kept as a range where a reset makes the outcome of a clear open
  int     count_low [12];
  int     count_high [12];
  int     low_history [12][HISTORY];
  int     high_history [12][HISTORY];
  longint keep_from [12];
  longint clear_axi_edge [12];
  int     clear_saved_high [12];
  bit     clear_stopped [12];
  longint event_edges [12][8];
  int     event_slot [12];
  bit     clear_request [12];

  // east outputs and probes for the bench
  logic         east_valid [4];
  logic [255:0] east_data [4];
  bit           east_known [4];
  bit           scheduled [4];
  bit           fresh [4];
  logic [255:0] fresh_data [4];

  // AXI slave
  logic [31:0] staging [4];
  logic [31:0] sync_value;
  logic [11:0] irq_mask;
  int          axi_release;
  int          axi_low_edges;
  int          core_release;
  int          core_low_axi;
  int          core_up_edges;
  bit          core_up_before;
  int          core_up_axi;
  bit          aw_done;
  bit          w_done;
  logic [15:0] aw_address;
  logic [31:0] w_word;
  bit          write_busy;
  longint      write_due;
  logic [1:0]  write_response;
  bit          write_commit;
  logic [7:0]  write_index;
  bit          read_busy_axi;
  longint      read_due;
  logic [15:0] read_address;
  longint      read_edge;
  bit          awready_q;
  bit          wready_q;
  bit          arready_q;
  bit          bvalid_q;
  logic [1:0]  bresp_q;
  bit          rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  bit          irq_q;

  // how the bench must judge the read data on the R channel
  int          read_kind;
  int          read_counter;
  longint      read_hs_edge;
  logic [11:0] read_mask;

  initial begin
    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 1024; a++) begin
        bank_known[p][a] = 0;
        bank_direct_t[p][a] = -100;
        bank_data[p][a] = '0;
      end
    for (int i = 0; i < 256; i++) begin
      desc_known[i] = 0;
      desc_data[i] = '0;
    end
    axi_level = 1'b0;
    edge_index = 0;
    axi_index = 0;
    core_in_reset = 1;
    core_low_edges = 0;
    core_high_edges = 0;
    axi_low_edges = 0;
    core_low_axi = 0;
    core_release = 0;
    core_up_edges = 0;
    core_up_before = 0;
    core_up_axi = 0;
    lost = 0;
    core_clear();
    axi_clear();
    for (int i = 0; i < 12; i++) begin
      for (int h = 0; h < int'(HISTORY); h++) begin
        low_history[i][h] = 0;
        high_history[i][h] = 0;
      end
      for (int h = 0; h < 8; h++) event_edges[i][h] = -100;
      event_slot[i] = 0;
      keep_from[i] = -100;
      clear_request[i] = 0;
      clear_axi_edge[i] = -100;
      clear_saved_high[i] = 0;
      clear_stopped[i] = 0;
    end
    read_kind = 0;
    read_counter = 0;
    read_hs_edge = 0;
    st_key0_valid = 0;
    st_key0_data = '0;
    st_val0_valid = 0;
    st_val0_data = '0;
    st_key1_valid = 0;
    st_key1_data = '0;
    st_val1_valid = 0;
    st_val1_data = '0;
    s_axi_awready = 0;
    s_axi_wready = 0;
    s_axi_arready = 0;
    s_axi_bvalid = 0;
    s_axi_bresp = OKAY;
    s_axi_rvalid = 0;
    s_axi_rdata = '0;
    s_axi_rresp = OKAY;
    irq = 0;
  end

  assign scan_out = '0;

  function automatic logic [9:0] beat_address(logic [63:0] walk, int i);
    int n0;
    int n1;
    int b;
    int page;
    int group;
    int sum;
    n0 = int'(walk[27:20]) + 1;
    n1 = int'(walk[45:38]) + 1;
    b = i % n0;
    page = (i / n0) % n1;
    group = i / (n0 * n1);
    sum = int'(walk[9:0]) + group * int'(walk[55:46]) + page * int'(walk[37:28]) + b * int'(walk[19:10]);
    return sum[9:0];
  endfunction

  function automatic int beat_total(logic [63:0] walk);
    return (int'(walk[27:20]) + 1) * (int'(walk[45:38]) + 1) * (int'(walk[63:56]) + 1);
  endfunction

  function automatic bit in_window(logic [31:0] difference, logic [31:0] low);
    return difference >= low && difference < 32'h8000_0000;
  endfunction

  // error counters

  // The model registers some events a few edges away from the interface manual's edge: ERR_OVF at
  // t + 3, ERR_BUSY at dispatch (S + 1) and ERR_XBAR at the east port register (s + 5).
  function automatic int event_skew(int i);
    if (i < ERR_BUSY) return -1;
    if (i < ERR_LATE) return -4;
    if (i == ERR_XBAR) return 1;
    return 0;
  endfunction

  task automatic count_event(int i);
    event_edges[i][event_slot[i]] = edge_index;
    event_slot[i] = (event_slot[i] + 1) % 8;
    if (edge_index < keep_from[i]) begin
      // cleared, unless a reset stopped the clear
      if (clear_stopped[i]) begin
        if (count_high[i] < 16'hffff) count_high[i]++;
      end else if (clear_saved_high[i] < 16'hffff) begin
        clear_saved_high[i]++;
      end
      return;
    end
    if (count_low[i] < 16'hffff) count_low[i]++;
    if (count_high[i] < 16'hffff) count_high[i]++;
  endtask

  // The clear keeps exactly the events from clk edge c on, and c is two edges after the one at
  // which the model takes the write. Events the model registered early are counted again.
  task automatic count_clear(int i);
    int kept;
    kept = 0;
    keep_from[i] = edge_index + 2 + longint'(event_skew(i));
    for (int h = 0; h < 8; h++)
      if (event_edges[i][h] >= keep_from[i] && event_edges[i][h] < edge_index) kept++;
    clear_saved_high[i] = count_high[i];
    clear_stopped[i] = 0;
    count_low[i] = kept;
    count_high[i] = kept;
  endtask

  // resets

  task automatic core_clear();
    for (int p = 0; p < 4; p++) begin
      read_runs[p].delete();
      read_busy[p] = 0;
      read_last[p] = 0;
      append_active[p] = 0;
      append_first[p] = 0;
      append_beats[p] = 0;
      append_taken[p] = 0;
      append_walk[p] = '0;
      append_pipe[p].delete();
      append_buffer[p].delete();
    end
    for (int h = 0; h < 8; h++)
      for (int p = 0; p < 4; p++) begin
        hist_mask[h][p] = '0;
        hist_data[h][p] = '0;
        hist_known[h][p] = 1;
        hist_fresh[h][p] = 0;
      end
    write_queue.delete();
    counter = '0;
    synced = 0;
    command_pipe.delete();
    command_fifo.delete();
    fetches.delete();
    desc_queue.delete();
    start_last = '0;
    port_pending.delete();
    macro_ops.delete();
    macro_op_due.delete();
    readback_data = '0;
    readback_known = 0;
    for (int i = 0; i < 12; i++) begin
      count_low[i] = 0;
      count_high[i] = 0;
      keep_from[i] = -100;
      clear_request[i] = 0;
      clear_stopped[i] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      east_valid[k] = 0;
      east_data[k] = '0;
      east_known[k] = 1;
      scheduled[k] = 0;
      fresh[k] = 0;
      fresh_data[k] = '0;
    end
  endtask

  // The logic runs for three edges after rst_n falls and is reset at the 4th.
  // A write whose register was loaded at the 3rd edge may still reach the macro
  // at the 4th, so those beats are marked unknown. Later beats and buffered
  // entries are lost and keep the old content.
  task automatic core_reset_entry(longint n);
    foreach (write_queue[j])
      if (write_queue[j].due <= n) bank_known[write_queue[j].partition][write_queue[j].address] = 0;
    foreach (axi_requests[j]) if (!axi_requests[j].readback) desc_known[axi_requests[j].index] = 0;
    foreach (port_pending[j]) if (!port_pending[j].readback) desc_known[port_pending[j].index] = 0;
    foreach (macro_ops[j]) if (!macro_ops[j].readback) desc_known[macro_ops[j].index] = 0;
    if (write_busy && write_commit) desc_known[write_index] = 0;
    axi_requests.delete();
  endtask

  task automatic axi_clear();
    for (int w = 0; w < 4; w++) staging[w] = '0;
    sync_value = '0;
    irq_mask = '0;
    axi_release = 0;
    aw_done = 0;
    w_done = 0;
    aw_address = '0;
    w_word = '0;
    write_busy = 0;
    write_due = 0;
    write_response = OKAY;
    write_commit = 0;
    write_index = '0;
    read_busy_axi = 0;
    read_due = 0;
    read_address = '0;
    read_edge = 0;
    awready_q = 0;
    wready_q = 0;
    arready_q = 0;
    bvalid_q = 0;
    bresp_q = OKAY;
    rvalid_q = 0;
    rdata_q = '0;
    rresp_q = OKAY;
    irq_q = 0;
    read_mask = '0;
  endtask

  // read generators

  function automatic bit read_at(int p, longint n, output logic [9:0] address, output logic [3:0] mask);
    address = '0;
    mask = '0;
    for (int j = 0; j < read_runs[p].size(); j++) begin
      if (n >= read_runs[p][j].first && n < read_runs[p][j].first + longint'(read_runs[p][j].beats)) begin
        address = beat_address(read_runs[p][j].walk, int'(n - read_runs[p][j].first));
        mask = read_runs[p][j].mask;
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic step_reads(longint n);
    int slot;
    slot = int'(n % 8);
    for (int p = 0; p < 4; p++) begin
      logic [9:0] address;
      logic [3:0] mask;
      while (read_runs[p].size() > 0 && read_runs[p][0].first + longint'(read_runs[p][0].beats) <= n)
        void'(read_runs[p].pop_front());
      hist_mask[slot][p] = '0;
      hist_data[slot][p] = '0;
      hist_known[slot][p] = 1;
      hist_fresh[slot][p] = 0;
      if (read_at(p, n, address, mask)) begin
        hist_mask[slot][p] = mask;
        hist_data[slot][p] = bank_data[p][address];
        hist_known[slot][p] = bank_known[p][address];
        hist_fresh[slot][p] = bank_direct_t[p][address] == n - READ_LATENCY;
      end
    end
    for (int k = 0; k < 4; k++) begin
      scheduled[k] = 0;
      fresh[k] = 0;
      fresh_data[k] = '0;
      for (int p = 3; p >= 0; p--)
        if (hist_mask[slot][p][k]) begin
          scheduled[k] = 1;
          fresh[k] = hist_fresh[slot][p];
          fresh_data[k] = hist_data[slot][p];
        end
    end
  endtask

  task automatic step_east(longint n);
    int slot;
    bit clash;
    slot = int'((n - READ_LATENCY + 8) % 8);
    clash = 0;
    for (int k = 0; k < 4; k++) begin
      int winners;
      winners = 0;
      east_valid[k] = 0;
      east_data[k] = '0;
      east_known[k] = 1;
      for (int p = 3; p >= 0; p--)
        if (hist_mask[slot][p][k]) begin
          winners++;
          east_valid[k] = 1;
          east_data[k] = hist_data[slot][p];
          east_known[k] = hist_known[slot][p];
        end
      if (winners > 1) clash = 1;
    end
    if (clash) count_event(ERR_XBAR);
  endtask

  // append path

  task automatic step_writes(longint n);
    for (int j = 0; j < write_queue.size(); ) begin
      if (write_queue[j].due == n) begin
        write_t w;
        w = write_queue[j];
        bank_data[w.partition][w.address] = w.data;
        bank_known[w.partition][w.address] = w.known;
        bank_direct_t[w.partition][w.address] = w.direct ? w.t : -100;
        write_queue.delete(j);
      end else begin
        j++;
      end
    end
  endtask

  task automatic step_append_entry(longint n);
    if (!app_valid || core_high_edges <= 5) return;
    for (int p = 0; p < 4; p++) begin
      if (append_active[p] && n >= append_first[p] && append_taken[p] < append_beats[p]) begin
        beat_t b;
        b.t = n;
        b.address = beat_address(append_walk[p], append_taken[p]);
        b.data = app_data;
        b.known = !$isunknown(app_data);
        append_pipe[p].push_back(b);
        append_taken[p]++;
      end
    end
  endtask

  // The beat that entered at n - 3 meets the read scheduled at n + 1. Buffered
  // entries retire into sub-banks that are free at n + 1.
  task automatic step_append_decide(longint n);
    for (int p = 0; p < 4; p++) begin
      bit          read_valid;
      logic [9:0]  read_address;
      logic [3:0]  read_mask;
      bit          direct_valid;
      logic [1:0]  direct_bank;
      int          held;
      read_valid = read_at(p, n + 1, read_address, read_mask);
      direct_valid = 0;
      direct_bank = '0;
      held = append_buffer[p].size();
      while (append_pipe[p].size() > 0 && append_pipe[p][0].t <= n - 3) begin
        beat_t b;
        b = append_pipe[p].pop_front();
        if (b.t != n - 3) continue;
        if (!read_valid || read_address[1:0] != b.address[1:0]) begin
          write_t w;
          w.due = n + 1;
          w.t = b.t;
          w.partition = 2'(p);
          w.address = b.address;
          w.data = b.data;
          w.known = b.known;
          w.direct = 1;
          write_queue.push_back(w);
          direct_valid = 1;
          direct_bank = b.address[1:0];
          for (int j = 0; j < append_buffer[p].size(); ) begin
            if (append_buffer[p][j].address == b.address) append_buffer[p].delete(j);
            else j++;
          end
        end else if (held < APPEND_DEPTH) begin
          append_buffer[p].push_back(b);
        end else begin
          count_event(ERR_OVF + p);
        end
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (read_valid && read_address[1:0] == 2'(bank)) continue;
        if (direct_valid && direct_bank == 2'(bank)) continue;
        for (int j = 0; j < append_buffer[p].size(); j++) begin
          if (append_buffer[p][j].address[1:0] == 2'(bank)) begin
            write_t w;
            w.due = n + 1;
            w.t = append_buffer[p][j].t;
            w.partition = 2'(p);
            w.address = append_buffer[p][j].address;
            w.data = append_buffer[p][j].data;
            w.known = append_buffer[p][j].known;
            w.direct = 0;
            write_queue.push_back(w);
            append_buffer[p].delete(j);
            break;
          end
        end
      end
    end
  endtask

  // sequencer

  task automatic dispatch(logic [127:0] d, longint n);
    int p;
    int beats;
    p = int'(d[69:68]);
    beats = beat_total(d[63:0]);
    if (!d[70]) begin
      longint first;
      first = n + READ_DISPATCH - 1;
      if (read_busy[p] && read_last[p] >= first) begin
        count_event(ERR_BUSY + p);
      end else begin
        read_run_t r;
        r.first = first;
        r.beats = beats;
        r.walk = d[63:0];
        r.mask = d[67:64];
        read_runs[p].push_back(r);
        read_busy[p] = 1;
        read_last[p] = first + longint'(beats) - 1;
      end
    end else begin
      if (append_active[p] && append_taken[p] < append_beats[p]) begin
        count_event(ERR_BUSY + p);
      end else begin
        append_active[p] = 1;
        append_first[p] = n + 1;
        append_beats[p] = beats;
        append_taken[p] = 0;
        append_walk[p] = d[63:0];
      end
    end
  endtask

  task automatic step_sequencer(longint n);
    int          queue_before;
    int          fifo_before;
    logic [31:0] counter_before;
    bit          synced_before;
    bit          sync_load;
    bit          flush_drop;
    bit          port_used;

    queue_before = desc_queue.size();
    fifo_before = command_fifo.size();
    counter_before = counter;
    synced_before = synced;

    sync_load = 0;
    foreach (command_pipe[j])
      if (command_pipe[j].due == n && command_pipe[j].opcode == 4'd2) sync_load = 1;

    // start and dispatch
    if (synced_before && queue_before > 0 && desc_queue[0][127:96] == counter_before)
      dispatch(desc_queue.pop_front(), n);

    // descriptor reads and checks
    flush_drop = 0;
    foreach (fetches[j])
      if (fetches[j].read_edge == n) begin
        fetches[j].descriptor = desc_data[fetches[j].index];
        fetches[j].known = desc_known[fetches[j].index];
      end
    while (fetches.size() > 0 && fetches[0].check_edge <= n) begin
      fetch_t f;
      logic [31:0] start;
      f = fetches.pop_front();
      if (!f.known) lost = 1;
      start = f.descriptor[127:96];
      if (!synced_before) count_event(ERR_LATE);
      else if (!in_window(start - counter_before, 32'd2)) count_event(ERR_LATE);
      // the last accepted start binds while its stream is queued
      else if (desc_queue.size() > 0 && !in_window(start - start_last, 32'd1)) count_event(ERR_LATE);
      else if (queue_before >= QUEUE_DEPTH) count_event(ERR_FULL);
      else if (sync_load) flush_drop = 1;
      else begin
        desc_queue.push_back(f.descriptor);
        start_last = start;
      end
    end

    // counter and SYNC
    if (sync_load) begin
      if (desc_queue.size() > 0 || flush_drop) count_event(ERR_FLUSH);
      desc_queue.delete();
      counter = sync_value;
      synced = 1;
    end else if (synced) begin
      counter = counter + 1;
    end

    // descriptor macro port
    foreach (macro_ops[j])
      if (macro_op_due[j] == n) begin
        if (macro_ops[j].readback) begin
          readback_data = desc_data[macro_ops[j].index];
          readback_known = desc_known[macro_ops[j].index];
        end else begin
          desc_data[macro_ops[j].index] = macro_ops[j].descriptor;
          desc_known[macro_ops[j].index] = 1;
        end
      end
    while (macro_op_due.size() > 0 && macro_op_due[0] <= n) begin
      void'(macro_op_due.pop_front());
      void'(macro_ops.pop_front());
    end
    port_used = 0;
    if (port_pending.size() > 0 && port_pending[0].since <= n - 1) begin
      macro_ops.push_back(port_pending.pop_front());
      macro_op_due.push_back(n + 1);
      port_used = 1;
    end
    // a commit or read-back holds the fetch at the 4th clk edge after its handshake's own edge
    while (axi_requests.size() > 0 && axi_requests[0].since <= n - 3) begin
      port_request_t r;
      r = axi_requests.pop_front();
      r.since = n;
      port_pending.push_back(r);
    end
    if (!port_used && fifo_before > 0) begin
      fetch_t f;
      f.read_edge = n + 1;
      f.check_edge = n + 3;
      f.index = command_fifo.pop_front();
      f.descriptor = '0;
      f.known = 0;
      fetches.push_back(f);
    end

    // commands that reach the FIFO
    for (int j = 0; j < command_pipe.size(); ) begin
      if (command_pipe[j].due == n) begin
        if (command_pipe[j].opcode == 4'd1) begin
          if (fifo_before >= FIFO_DEPTH) count_event(ERR_FULL);
          else command_fifo.push_back(command_pipe[j].operand);
        end
        command_pipe.delete(j);
      end else begin
        j++;
      end
    end
    if (cmd_valid && core_high_edges > 5 && (cmd_data[15:12] == 4'd1 || cmd_data[15:12] == 4'd2)) begin
      command_t c;
      c.due = n + 2;
      c.opcode = cmd_data[15:12];
      c.operand = cmd_data[7:0];
      command_pipe.push_back(c);
    end
  endtask

  task automatic core_step();
    longint n;
    n = edge_index;
    // the first plain register of the core reset, and the west port, which takes nothing before the
    // 6th edge after rst_n rises
    core_up_before = core_up_edges >= 3;
    if (!rst_n) core_up_edges = 0;
    else if (core_up_edges < 16) core_up_edges++;
    if (rst_n) begin
      core_low_edges = 0;
      if (core_high_edges < 16) core_high_edges++;
    end else if (core_low_edges < 16) begin
      core_low_edges++;
    end
    if (!rst_n && (core_in_reset || core_low_edges > 3)) begin
      if (!core_in_reset) core_reset_entry(n);
      core_clear();
      core_in_reset = 1;
      core_high_edges = 0;
      return;
    end
    core_in_reset = 0;
    for (int i = 0; i < 12; i++)
      if (clear_request[i]) begin
        count_clear(i);
        clear_request[i] = 0;
      end
    step_reads(n);
    step_east(n);
    step_writes(n);
    step_append_entry(n);
    step_append_decide(n);
    step_sequencer(n);
  endtask

  // AXI slave

  function automatic logic [31:0] register_value(logic [15:0] address, output int kind, output int which);
    kind = 0;
    which = 0;
    if (address[15:4] == 12'h000) return staging[address[3:2]];
    if (address[15:2] == 14'h0004) return '0;
    if (address[15:2] == 14'h0005) return sync_value;
    if (address[15:2] == 14'h0006) return {20'd0, read_mask};
    if (address[15:2] == 14'h0007) begin
      logic [11:0] status;
      kind = 2;
      for (int i = 0; i < 12; i++) status[i] = count_low[i] != 0 && !read_mask[i];
      return {20'd0, status};
    end
    if (address[15:2] >= 14'h0010 && address[15:2] < 14'h001c) begin
      kind = 1;
      which = int'(address[15:2]) - 16;
      return {16'd0, 16'(count_low[which])};
    end
    return '0;
  endfunction

  function automatic bit register_mapped(logic [15:0] address, bit write);
    if (address[15:5] == 11'h000) return 1;
    if (address[15:2] >= 14'h0010 && address[15:2] < 14'h001c) return 1;
    if (address[15:12] == 4'h1) return 1;
    return 0;
  endfunction

  task automatic axi_step();
    bit hs_aw;
    bit hs_w;
    bit hs_b;
    bit hs_ar;
    bit hs_r;
    bit gate;
    logic [11:0] mask_held;

    // the AXI logic runs for two edges after axi_rst_n falls and is reset at the 3rd
    if (axi_rst_n) axi_low_edges = 0;
    else if (axi_low_edges < 16) axi_low_edges++;
    if (axi_low_edges >= 3) begin
      // The unit issues a clear one axi_clk edge after the model does, so a reset that takes the
      // slave at that edge may have stopped it: the count may also have stayed.
      if (axi_low_edges == 3)
        for (int i = 0; i < 12; i++)
          if (clear_axi_edge[i] == axi_index - 1) begin
            count_high[i] = count_high[i] + clear_saved_high[i] > 16'hffff ? 16'hffff
                                                                           : count_high[i] + clear_saved_high[i];
            clear_stopped[i] = 1;
          end
      foreach (axi_requests[j]) if (!axi_requests[j].readback) desc_known[axi_requests[j].index] = 0;
      foreach (port_pending[j]) if (!port_pending[j].readback) desc_known[port_pending[j].index] = 0;
      foreach (macro_ops[j]) if (!macro_ops[j].readback) desc_known[macro_ops[j].index] = 0;
      if (write_busy && write_commit && !bvalid_q) desc_known[write_index] = 0;
      axi_requests.delete();
      port_pending.delete();
      macro_ops.delete();
      macro_op_due.delete();
      axi_clear();
      return;
    end

    // The readies follow the first plain register of each reset, as in a synchronizer that resolves
    // at once: after axi_rst_n rises they rise at the 5th edge, and after rst_n rises at the third
    // axi_clk edge that finds the core register high.
    if (axi_rst_n && axi_release < 16) axi_release++;
    if (rst_n) begin
      core_low_axi = 0;
      if (core_release < 16) core_release++;
    end else begin
      if (core_low_axi < 16) core_low_axi++;
      if (core_low_axi >= 2) core_release = 0;
    end
    if (!core_up_before) core_up_axi = 0;
    else if (core_up_axi < 16) core_up_axi++;
    gate = axi_release >= 5 && core_up_axi >= 3 && axi_rst_n;

    // A read samples the mask as it was before this edge, so a mask write whose handshakes
    // complete at the read's handshake edge is not yet seen.
    mask_held = irq_mask;
    hs_aw = s_axi_awvalid && awready_q;
    hs_w = s_axi_wvalid && wready_q;
    hs_b = bvalid_q && s_axi_bready;
    hs_ar = s_axi_arvalid && arready_q;
    hs_r = rvalid_q && s_axi_rready;

    if (hs_b) begin
      bvalid_q = 0;
      write_busy = 0;
      aw_done = 0;
      w_done = 0;
    end
    if (hs_r) begin
      rvalid_q = 0;
      read_busy_axi = 0;
    end

    // a clk-domain access cut by a core reset answers SLVERR
    if (!rst_n && core_low_axi >= 2) begin
      if (write_busy && !bvalid_q &&
          (write_commit || (aw_address[15:2] >= 14'h0010 && aw_address[15:2] < 14'h001c))) begin
        bvalid_q = 1;
        bresp_q = SLVERR;
        write_due = -1;
      end
      if (read_busy_axi && !rvalid_q && (read_address[15:12] == 4'h1 || read_address[15:2] == 14'h0007 ||
                                          (read_address[15:2] >= 14'h0010 && read_address[15:2] < 14'h001c))) begin
        rvalid_q = 1;
        rresp_q = SLVERR;
        rdata_q = '0;
        read_kind = 0;
        read_due = -1;
      end
    end

    if (hs_aw) begin
      aw_done = 1;
      aw_address = s_axi_awaddr;
    end
    if (hs_w) begin
      w_done = 1;
      w_word = s_axi_wdata;
    end

    if (aw_done && w_done && !write_busy) begin
      write_busy = 1;
      write_commit = 0;
      write_response = OKAY;
      write_due = axi_index + 1;
      if (!register_mapped(aw_address, 1)) begin
        write_response = SLVERR;
      end else if (aw_address[15:4] == 12'h000) begin
        staging[aw_address[3:2]] = w_word;
      end else if (aw_address[15:2] == 14'h0004) begin
        port_request_t r;
        r.since = edge_index;
        r.readback = 0;
        r.index = w_word[7:0];
        r.descriptor = {staging[3], staging[2], staging[1], staging[0]};
        axi_requests.push_back(r);
        write_commit = 1;
        write_index = w_word[7:0];
        write_due = axi_index + 3;
      end else if (aw_address[15:2] == 14'h0005) begin
        sync_value = w_word;
      end else if (aw_address[15:2] == 14'h0006) begin
        irq_mask = w_word[11:0];
      end else if (aw_address[15:2] >= 14'h0010 && aw_address[15:2] < 14'h001c) begin
        clear_request[int'(aw_address[15:2]) - 16] = 1;
        clear_axi_edge[int'(aw_address[15:2]) - 16] = axi_index;
      end
    end
    if (write_busy && !bvalid_q && write_due == axi_index) begin
      bvalid_q = 1;
      bresp_q = write_response;
    end

    if (hs_ar) begin
      read_busy_axi = 1;
      read_address = s_axi_araddr;
      read_edge = edge_index;
      read_mask = mask_held;
      read_due = axi_index + 1;
      if (s_axi_araddr[15:12] == 4'h1) begin
        port_request_t r;
        r.since = edge_index;
        r.readback = 1;
        r.index = s_axi_araddr[11:4];
        r.descriptor = '0;
        axi_requests.push_back(r);
        read_due = axi_index + 4;
      end
    end
    if (read_busy_axi && !rvalid_q && read_due == axi_index) begin
      int kind;
      int which;
      rvalid_q = 1;
      read_hs_edge = read_edge;
      if (!register_mapped(read_address, 0)) begin
        rresp_q = SLVERR;
        rdata_q = '0;
        read_kind = 0;
      end else if (read_address[15:12] == 4'h1) begin
        rresp_q = OKAY;
        rdata_q = readback_data[32 * read_address[3:2] +: 32];
        read_kind = readback_known ? 0 : 3;
      end else begin
        rresp_q = OKAY;
        rdata_q = register_value(read_address, kind, which);
        read_kind = kind;
        read_counter = which;
      end
    end

    awready_q = gate && !write_busy && !aw_done;
    wready_q = gate && !write_busy && !w_done;
    arready_q = gate && !read_busy_axi;

    begin
      bit any;
      any = 0;
      for (int i = 0; i < 12; i++) if (count_low[i] != 0 && !irq_mask[i]) any = 1;
      irq_q = any;
    end

    // the response valids are low from the first edge of an AXI reset
    if (axi_low_edges > 0) begin
      bvalid_q = 0;
      rvalid_q = 0;
    end
  endtask

  // clocking

  always @(negedge clk) axi_level <= axi_clk;

  always @(posedge clk) begin
    bit axi_edge;
    edge_index++;
    axi_edge = !axi_level;
    if (axi_edge) axi_index++;
    core_step();
    for (int i = 0; i < 12; i++) begin
      low_history[i][int'(edge_index % HISTORY)] = count_low[i];
      high_history[i][int'(edge_index % HISTORY)] = count_high[i];
    end
    if (axi_edge) axi_step();

    st_key0_valid <= east_valid[0];
    st_key0_data <= east_data[0];
    st_val0_valid <= east_valid[1];
    st_val0_data <= east_data[1];
    st_key1_valid <= east_valid[2];
    st_key1_data <= east_data[2];
    st_val1_valid <= east_valid[3];
    st_val1_data <= east_data[3];
    s_axi_awready <= awready_q;
    s_axi_wready <= wready_q;
    s_axi_arready <= arready_q;
    s_axi_bvalid <= bvalid_q;
    s_axi_bresp <= bresp_q;
    s_axi_rvalid <= rvalid_q;
    s_axi_rdata <= rdata_q;
    s_axi_rresp <= rresp_q;
    irq <= irq_q;
  end

endmodule
