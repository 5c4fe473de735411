`timescale 1ns/1ps

module kvsu_tb;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int LEAD_MIN = 7;
  localparam int APPEND_DEPTH = 7;

  localparam int ERR_OVF = 0;
  localparam int ERR_BUSY = 4;
  localparam int ERR_LATE = 8;
  localparam int ERR_FULL = 9;
  localparam int ERR_FLUSH = 10;
  localparam int ERR_XBAR = 11;

  localparam logic [15:0] DESC_COMMIT = 16'h0010;
  localparam logic [15:0] SYNC_VALUE = 16'h0014;
  localparam logic [15:0] IRQ_MASK = 16'h0018;
  localparam logic [15:0] IRQ_STATUS = 16'h001c;
  localparam logic [15:0] ERR_COUNT = 16'h0040;
  localparam logic [15:0] DESC_READ = 16'h1000;

  // irq may trail the model's count by the counting pipeline and two axi_clk cycles
  localparam int IRQ_LAG_AXI = 4;

  real    period_ns = 0.8889;
  string  test_name = "workload";
  int     seed = 1;
  int     errors = 0;
  int     error_limit = 20;
  bit     finished = 0;

  logic clk = 0;
  logic axi_clk = 0;
  logic rst_n = 0;
  logic axi_rst_n = 0;

  logic         app_valid = 0;
  logic [255:0] app_data = '0;
  logic         cmd_valid = 0;
  logic [15:0]  cmd_data = '0;
  logic         s_axi_awvalid = 0;
  logic [15:0]  s_axi_awaddr = '0;
  logic [2:0]   s_axi_awprot = '0;
  logic         s_axi_wvalid = 0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bready = 0;
  logic         s_axi_arvalid = 0;
  logic [15:0]  s_axi_araddr = '0;
  logic [2:0]   s_axi_arprot = '0;
  logic         s_axi_rready = 0;
  logic         scan_en = 0;
  logic [39:0]  scan_in = '0;

  logic [3:0]        dut_valid;
  logic [3:0][255:0] dut_data;
  logic              dut_awready;
  logic              dut_wready;
  logic              dut_bvalid;
  logic [1:0]        dut_bresp;
  logic              dut_arready;
  logic              dut_rvalid;
  logic [31:0]       dut_rdata;
  logic [1:0]        dut_rresp;
  logic              dut_irq;
  logic [39:0]       dut_scan_out;

  logic [3:0]        ref_valid;
  logic [3:0][255:0] ref_data;
  logic              ref_awready;
  logic              ref_wready;
  logic              ref_bvalid;
  logic [1:0]        ref_bresp;
  logic              ref_arready;
  logic              ref_rvalid;
  logic [31:0]       ref_rdata;
  logic [1:0]        ref_rresp;
  logic              ref_irq;
  logic [39:0]       ref_scan_out;

  kvsu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .app_valid     (app_valid),
    .app_data      (app_data),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .st_key0_valid (dut_valid[0]),
    .st_key0_data  (dut_data[0]),
    .st_val0_valid (dut_valid[1]),
    .st_val0_data  (dut_data[1]),
    .st_key1_valid (dut_valid[2]),
    .st_key1_data  (dut_data[2]),
    .st_val1_valid (dut_valid[3]),
    .st_val1_data  (dut_data[3]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (dut_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (dut_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (dut_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (dut_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (dut_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (dut_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (dut_rdata),
    .s_axi_rresp   (dut_rresp),
    .irq           (dut_irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (dut_scan_out)
  );

  kvsu_model model (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .app_valid     (app_valid),
    .app_data      (app_data),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .st_key0_valid (ref_valid[0]),
    .st_key0_data  (ref_data[0]),
    .st_val0_valid (ref_valid[1]),
    .st_val0_data  (ref_data[1]),
    .st_key1_valid (ref_valid[2]),
    .st_key1_data  (ref_data[2]),
    .st_val1_valid (ref_valid[3]),
    .st_val1_data  (ref_data[3]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (ref_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (ref_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (ref_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (ref_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (ref_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (ref_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (ref_rdata),
    .s_axi_rresp   (ref_rresp),
    .irq           (ref_irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (ref_scan_out)
  );

  // checking windows and model probes for the properties
  logic              stream_check = 0;
  logic              latency_check = 0;
  logic              axi_check = 0;
  logic              irq_check = 0;
  logic              irq_high_due = 0;
  logic              irq_low_due = 0;
  logic              irq_rule = 0;
  logic              irq_rule_due = 0;
  logic              overflow_read = 0;
  logic [15:0]       overflow_low = '0;
  logic [15:0]       overflow_high = '0;
  logic [3:0]        model_scheduled;
  logic [3:0]        model_fresh;
  logic [3:0][255:0] model_fresh_data;

  for (genvar k = 0; k < 4; k++) begin : g_probe
    assign model_scheduled[k] = model.scheduled[k];
    assign model_fresh[k] = model.fresh[k];
    assign model_fresh_data[k] = model.fresh_data[k];
  end

  kvsu_tb_assertions checks (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .stream_check  (stream_check),
    .latency_check (latency_check),
    .axi_check     (axi_check),
    .irq_check     (irq_check),
    .st_valid      (dut_valid),
    .st_data       (dut_data),
    .scheduled     (model_scheduled),
    .fresh         (model_fresh),
    .fresh_data    (model_fresh_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (dut_awready),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (dut_wready),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (dut_arready),
    .s_axi_bvalid  (dut_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (dut_bresp),
    .s_axi_rvalid  (dut_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (dut_rdata),
    .s_axi_rresp   (dut_rresp),
    .irq           (dut_irq),
    .irq_high_due  (irq_high_due),
    .irq_low_due   (irq_low_due),
    .irq_rule      (irq_rule),
    .irq_rule_due  (irq_rule_due),
    .overflow_read (overflow_read),
    .overflow_low  (overflow_low),
    .overflow_high (overflow_high)
  );

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  longint edge_count = 0;
  longint axi_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;
  always @(posedge axi_clk) axi_count <= axi_count + 1;

  // reset bookkeeping, in clk edges and axi_clk edges already seen
  longint core_fall_edge = 0;
  longint core_rise_edge = 0;
  longint core_rise_axi = 0;
  longint axi_rise_axi = 0;
  longint core_fall_axi = 1 << 40;
  longint axi_fall_axi = 1 << 40;
  longint axi_quiet_until = 1 << 30;
  int     axi_entry_edges = 3;
  longint irq_quiet_until = 1 << 30;
  int     reset_generation = 0;

  // reporting

  function automatic void fail(string message);
    $display("ERROR edge %0d axi %0d (%0t): %s", edge_count, axi_count, $realtime, message);
    errors++;
  endfunction

  task automatic finish_bench();
    if (finished) return;
    finished = 1;
    $display("FIGURE cycles %0d", edge_count);
    if (model.lost) fail("the model fetched a descriptor that it does not know");
    if (plan_faults != 0) fail($sformatf("%0d stimuli planned too late or twice", plan_faults));
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  endtask

  // a run may chain several tests, named in order and separated by commas
  typedef string names_t [$];

  function automatic names_t test_list(string text);
    names_t names;
    int     from;
    from = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
    return names;
  endfunction

  initial begin
    real    limit_ns;
    string  name;
    names_t names;
    name = "";
    void'($value$plusargs("test=%s", name));
    names = test_list(name);
    // the axi and clear tests saturate an error counter, which takes 65,536 cycles
    limit_ns = 0.0;
    foreach (names[i]) limit_ns += (names[i] == "axi" || names[i] == "clear" ? 110000.0 : 40000.0) * period_ns;
    #(limit_ns);
    fail("watchdog expired");
    finish_bench();
  end

  always @(negedge clk) if (errors >= error_limit) finish_bench();

  // planned stimulus, keyed by the clk edge that samples it

  logic [255:0] app_plan [longint];
  logic [15:0]  cmd_plan [longint];

  always @(negedge clk) begin
    longint next;
    next = edge_count + 1;
    if (rst_n === 1'b1 && app_plan.exists(next)) begin
      app_valid <= 1;
      app_data <= app_plan[next];
      app_plan.delete(next);
    end else begin
      app_valid <= 0;
      app_data <= '0;
    end
    if (rst_n === 1'b1 && cmd_plan.exists(next)) begin
      cmd_valid <= 1;
      cmd_data <= cmd_plan[next];
      cmd_plan.delete(next);
    end else begin
      cmd_valid <= 0;
      cmd_data <= '0;
    end
  end

  // a stimulus planned too late or twice for one edge is a fault of the bench itself
  int plan_faults = 0;

  function automatic void plan_beat(longint at_edge, logic [255:0] data);
    if (at_edge <= edge_count + 1 || app_plan.exists(at_edge)) plan_faults++;
    app_plan[at_edge] = data;
  endfunction

  function automatic void plan_command(longint at_edge, logic [15:0] command);
    if (at_edge <= edge_count + 1 || cmd_plan.exists(at_edge)) plan_faults++;
    cmd_plan[at_edge] = command;
  endfunction

  function automatic void arm(logic [7:0] index, longint at_edge);
    plan_command(at_edge, {4'h1, 4'h0, index});
  endfunction

  // counter time as the bench expects it

  longint      sync_edges [$];
  logic [31:0] sync_values [$];

  function automatic void plan_sync(longint at_edge, logic [31:0] value);
    plan_command(at_edge, 16'h2000);
    sync_edges.push_back(at_edge + 2);
    sync_values.push_back(value);
    latest_sync_edge = at_edge + 2;
    latest_sync_value = value;
  endfunction

  function automatic logic [31:0] counter_at(longint at_edge);
    for (int j = sync_edges.size() - 1; j >= 0; j--)
      if (sync_edges[j] <= at_edge) return sync_values[j] + 32'(at_edge - sync_edges[j]);
    return '0;
  endfunction

  function automatic logic [31:0] counter_now();
    return counter_at(edge_count);
  endfunction

  longint      latest_sync_edge = 0;
  logic [31:0] latest_sync_value = '0;

  function automatic longint edge_of(logic [31:0] count);
    return latest_sync_edge + longint'(int'(count - latest_sync_value));
  endfunction

  // waiting

  task automatic wait_edges(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_until_edge(longint at_edge);
    while (edge_count < at_edge) @(negedge clk);
  endtask

  task automatic wait_counter(logic [31:0] count);
    wait_until_edge(edge_of(count));
  endtask

  // descriptors

  function automatic logic [63:0] walk(int base, int stride0, int count0, int stride1 = 0, int count1 = 0,
                                       int stride2 = 0, int count2 = 0);
    return {8'(count2), 10'(stride2), 8'(count1), 10'(stride1), 8'(count0), 10'(stride0), 10'(base)};
  endfunction

  function automatic logic [127:0] read_descriptor(int partition, logic [3:0] mask, logic [63:0] beats,
                                                   logic [31:0] start);
    return {start, 25'd0, 1'b0, 2'(partition), mask, beats};
  endfunction

  function automatic logic [127:0] append_descriptor(int partition, logic [63:0] beats, logic [31:0] start);
    return {start, 25'd0, 1'b1, 2'(partition), 4'd0, beats};
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] data;
    for (int w = 0; w < 8; w++) data[32 * w +: 32] = $urandom;
    return data;
  endfunction

  // AXI master, stepping at the clk falling edge before each axi_clk edge

  logic [31:0] staging_shadow [4];
  logic [1:0]  last_bresp;
  logic [1:0]  last_rresp;
  logic [31:0] last_rdata;
  longint      last_b_edge;
  longint      last_r_edge;
  longint      last_write_edge;
  longint      last_ar_edge;

  task automatic axi_wait();
    @(negedge clk);
    while (axi_clk !== 1'b0) @(negedge clk);
  endtask

  task automatic axi_wait_for(longint at_edge);
    axi_wait();
    while (axi_count < at_edge - 1) axi_wait();
  endtask

  // One server for each direction runs the protocol, and the tests only queue
  // requests. This keeps the protocol out of every call site.

  typedef enum int {ACCESS, COMMIT, COUNTERS} axi_job_t;

  typedef struct {
    axi_job_t     job;
    logic [15:0]  address;
    logic [31:0]  data;
    int           address_lag;
    int           data_lag;
    int           response_lag;
    longint       at_edge;
    bit           check;
    logic [1:0]   response;
    logic [127:0] descriptor;
  } axi_request_t;

  int expected_counts [12];

  axi_request_t write_requests [$];
  axi_request_t read_requests [$];
  int           writes_issued = 0;
  int           writes_served = 0;
  int           reads_issued = 0;
  int           reads_served = 0;
  bit           write_aborted = 0;
  bit           read_aborted = 0;

  function automatic axi_request_t request_of(logic [15:0] address, logic [31:0] data);
    axi_request_t request;
    request.job = ACCESS;
    request.address = address;
    request.data = data;
    request.address_lag = 0;
    request.data_lag = 0;
    request.response_lag = 0;
    request.at_edge = -1;
    request.check = 0;
    request.response = OKAY;
    request.descriptor = '0;
    return request;
  endfunction

  task automatic queue_write(axi_request_t request);
    int ticket;
    write_requests.push_back(request);
    ticket = ++writes_issued;
    wait (writes_served >= ticket);
  endtask

  task automatic queue_read(axi_request_t request);
    int ticket;
    read_requests.push_back(request);
    ticket = ++reads_issued;
    wait (reads_served >= ticket);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           input int aw_lag = 0, input int w_lag = 0, input int b_lag = 0,
                           input longint at_edge = -1);
    axi_request_t request;
    request = request_of(address, data);
    request.address_lag = aw_lag;
    request.data_lag = w_lag;
    request.response_lag = b_lag;
    request.at_edge = at_edge;
    queue_write(request);
  endtask

  task automatic axi_read(input logic [15:0] address, input int r_lag = 0, input longint at_edge = -1);
    axi_request_t request;
    request = request_of(address, '0);
    request.response_lag = r_lag;
    request.at_edge = at_edge;
    queue_read(request);
  endtask

  task automatic serve_write(axi_request_t request);
    bit     aw_done;
    bit     w_done;
    bit     first;
    int     cycles;
    int     generation;
    longint b_edge;
    longint seen_edge;
    int     expected;
    if (request.at_edge < 0) axi_wait();
    else axi_wait_for(request.at_edge);
    generation = reset_generation;
    write_aborted = 0;
    aw_done = 0;
    w_done = 0;
    first = 1;
    cycles = 0;
    forever begin
      bit hs_aw;
      bit hs_w;
      if (axi_rst_n !== 1'b1) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        write_aborted = 1;
        return;
      end
      if (!aw_done && cycles >= request.address_lag) begin
        s_axi_awvalid = 1;
        s_axi_awaddr = request.address;
        s_axi_awprot = 3'($urandom);
      end
      if (!w_done && cycles >= request.data_lag) begin
        s_axi_wvalid = 1;
        s_axi_wdata = request.data;
        s_axi_wstrb = 4'($urandom);
      end
      hs_aw = s_axi_awvalid && dut_awready === 1'b1;
      hs_w = s_axi_wvalid && dut_wready === 1'b1;
      if (first && request.at_edge >= 0 && !(hs_aw && hs_w))
        fail($sformatf("write to %h not accepted at the first certain axi_clk edge %0d", request.address,
                       request.at_edge));
      first = 0;
      axi_wait();
      if (hs_aw) begin
        aw_done = 1;
        s_axi_awvalid = 0;
      end
      if (hs_w) begin
        w_done = 1;
        s_axi_wvalid = 0;
      end
      if (aw_done && w_done) break;
      if (++cycles > 400) begin
        fail($sformatf("write to %h never accepted", request.address));
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        return;
      end
    end
    b_edge = axi_count;
    last_write_edge = b_edge;
    seen_edge = -1;
    cycles = 0;
    forever begin
      bit hs_b;
      if (axi_rst_n !== 1'b1) begin
        s_axi_bready = 0;
        write_aborted = 1;
        return;
      end
      if (dut_bvalid === 1'b1 && seen_edge < 0) seen_edge = axi_count;
      s_axi_bready = seen_edge >= 0 && axi_count - seen_edge >= longint'(request.response_lag);
      hs_b = s_axi_bready && dut_bvalid === 1'b1;
      if (hs_b) begin
        last_bresp = dut_bresp;
        last_b_edge = axi_count + 1;
      end
      axi_wait();
      if (hs_b) break;
      if (++cycles > 400) begin
        fail($sformatf("write to %h never answered", request.address));
        s_axi_bready = 0;
        return;
      end
    end
    s_axi_bready = 0;
    expected = request.address == DESC_COMMIT ? 3 : 1;
    if (generation == reset_generation && seen_edge - b_edge != longint'(expected))
      fail($sformatf("write to %h answered %0d axi_clk edges after the handshake, not %0d",
                     request.address, seen_edge - b_edge, expected));
    if (request.address[15:4] == 12'h000 && last_bresp == OKAY) staging_shadow[request.address[3:2]] = request.data;
  endtask

  task automatic serve_read(axi_request_t request);
    bit     first;
    int     cycles;
    int     generation;
    longint r_edge;
    longint seen_edge;
    int     expected;
    if (request.at_edge < 0) axi_wait();
    else axi_wait_for(request.at_edge);
    generation = reset_generation;
    read_aborted = 0;
    first = 1;
    cycles = 0;
    forever begin
      bit hs_ar;
      if (axi_rst_n !== 1'b1) begin
        s_axi_arvalid = 0;
        read_aborted = 1;
        return;
      end
      s_axi_arvalid = 1;
      s_axi_araddr = request.address;
      s_axi_arprot = 3'($urandom);
      hs_ar = dut_arready === 1'b1;
      if (first && request.at_edge >= 0 && !hs_ar)
        fail($sformatf("read of %h not accepted at the first certain axi_clk edge %0d", request.address,
                       request.at_edge));
      first = 0;
      axi_wait();
      if (hs_ar) break;
      if (++cycles > 400) begin
        fail($sformatf("read of %h never accepted", request.address));
        s_axi_arvalid = 0;
        return;
      end
    end
    s_axi_arvalid = 0;
    r_edge = axi_count;
    last_ar_edge = r_edge;
    seen_edge = -1;
    cycles = 0;
    forever begin
      bit hs_r;
      if (axi_rst_n !== 1'b1) begin
        s_axi_rready = 0;
        read_aborted = 1;
        return;
      end
      if (dut_rvalid === 1'b1 && seen_edge < 0) seen_edge = axi_count;
      s_axi_rready = seen_edge >= 0 && axi_count - seen_edge >= longint'(request.response_lag);
      hs_r = s_axi_rready && dut_rvalid === 1'b1;
      if (hs_r) begin
        last_rresp = dut_rresp;
        last_rdata = dut_rdata;
        last_r_edge = axi_count + 1;
      end
      axi_wait();
      if (hs_r) break;
      if (++cycles > 400) begin
        fail($sformatf("read of %h never answered", request.address));
        s_axi_rready = 0;
        return;
      end
    end
    s_axi_rready = 0;
    expected = request.address[15:12] == 4'h1 ? 4 : 1;
    if (generation == reset_generation && seen_edge - r_edge != longint'(expected))
      fail($sformatf("read of %h answered %0d axi_clk edges after the handshake, not %0d",
                     request.address, seen_edge - r_edge, expected));
  endtask

  task automatic serve_write_checked(axi_request_t request);
    serve_write(request);
    if (request.check && !write_aborted && last_bresp !== request.response)
      fail($sformatf("write to %h answered %b, expected %b", request.address, last_bresp, request.response));
  endtask

  task automatic serve_read_checked(axi_request_t request);
    serve_read(request);
    if (request.check && !read_aborted && (last_rresp !== request.response || last_rdata !== request.data))
      fail($sformatf("read of %h gave %h/%b, expected %h/%b", request.address, last_rdata, last_rresp,
                     request.data, request.response));
  endtask

  initial begin
    forever begin
      axi_request_t request;
      while (write_requests.size() == 0) @(negedge clk);
      request = write_requests[0];
      if (request.job == COMMIT) begin
        axi_request_t word;
        for (int w = 0; w < 4; w++)
          if (staging_shadow[w] !== request.descriptor[32 * w +: 32]) begin
            word = request_of(16'(4 * w), request.descriptor[32 * w +: 32]);
            word.check = 1;
            serve_write_checked(word);
          end
        word = request_of(DESC_COMMIT, request.data);
        word.check = 1;
        serve_write_checked(word);
      end else begin
        serve_write_checked(request);
      end
      void'(write_requests.pop_front());
      writes_served++;
    end
  end

  initial begin
    forever begin
      axi_request_t request;
      while (read_requests.size() == 0) @(negedge clk);
      request = read_requests[0];
      if (request.job == COUNTERS) begin
        for (int i = 0; i < 12; i++) begin
          axi_request_t word;
          word = request_of(ERR_COUNT + 16'(4 * i), 32'(expected_counts[i]));
          word.check = 1;
          serve_read_checked(word);
        end
      end else begin
        serve_read_checked(request);
      end
      void'(read_requests.pop_front());
      reads_served++;
    end
  end

  task automatic write_expect(logic [15:0] address, logic [31:0] data, logic [1:0] response = OKAY);
    axi_request_t request;
    request = request_of(address, data);
    request.check = 1;
    request.response = response;
    queue_write(request);
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] data, logic [1:0] response = OKAY);
    axi_request_t request;
    request = request_of(address, data);
    request.check = 1;
    request.response = response;
    queue_read(request);
  endtask

  task automatic counter_expect(int i, int value);
    read_expect(ERR_COUNT + 16'(4 * i), 32'(value));
  endtask

  task automatic counters_expect(int ovf[4], int busy[4], int late, int full, int flush, int xbar);
    axi_request_t request;
    request = request_of(ERR_COUNT, '0);
    request.job = COUNTERS;
    for (int p = 0; p < 4; p++) begin
      expected_counts[ERR_OVF + p] = ovf[p];
      expected_counts[ERR_BUSY + p] = busy[p];
    end
    expected_counts[ERR_LATE] = late;
    expected_counts[ERR_FULL] = full;
    expected_counts[ERR_FLUSH] = flush;
    expected_counts[ERR_XBAR] = xbar;
    queue_read(request);
  endtask

  logic [127:0] desc_shadow [256];

  task automatic commit(logic [7:0] index, logic [127:0] descriptor);
    axi_request_t request;
    request = request_of(DESC_COMMIT, {24'd0, index});
    request.job = COMMIT;
    request.descriptor = descriptor;
    desc_shadow[index] = descriptor;
    queue_write(request);
  endtask

  task automatic sync_now(logic [31:0] value);
    longint at_edge;
    write_expect(SYNC_VALUE, value);
    at_edge = edge_count + 4;
    while (cmd_plan.exists(at_edge)) at_edge++;
    plan_sync(at_edge, value);
    wait_until_edge(at_edge + 2);
  endtask

  // bench copy of beat contents, for the explicit expectations

  logic [255:0] known_data [4][1024];
  bit           known_valid [4][1024];

  typedef struct {
    longint       at_edge;
    int           stream;
    logic [255:0] data;
    bit           present;
  } expectation_t;

  expectation_t expectations [$];

  // a beat read at counter s is in the east port register at s + 5
  function automatic void expect_beat(int stream, logic [31:0] scheduled, logic [255:0] data);
    expectation_t e;
    e.at_edge = edge_of(scheduled) + 5;
    e.stream = stream;
    e.data = data;
    e.present = 1;
    expectations.push_back(e);
  endfunction

  function automatic void expect_idle(int stream, logic [31:0] scheduled);
    expectation_t e;
    e.at_edge = edge_of(scheduled) + 5;
    e.stream = stream;
    e.data = '0;
    e.present = 0;
    expectations.push_back(e);
  endfunction

  always @(negedge clk) begin
    for (int j = 0; j < expectations.size(); ) begin
      if (expectations[j].at_edge == edge_count) begin
        int k;
        k = expectations[j].stream;
        if (expectations[j].present && (dut_valid[k] !== 1'b1 || dut_data[k] !== expectations[j].data))
          fail($sformatf("stream %0d expected beat %h, unit gives valid %b data %h", k,
                         expectations[j].data, dut_valid[k], dut_data[k]));
        if (!expectations[j].present && dut_valid[k] !== 1'b0)
          fail($sformatf("stream %0d expected idle, unit gives valid %b", k, dut_valid[k]));
        expectations.delete(j);
      end else begin
        j++;
      end
    end
  end

  // known content on every partition, from base for the given number of beats

  int fill_index = 240;

  task automatic fill(int base, int beats);
    logic [31:0] start;
    longint      first;
    start = counter_now() + 200;
    for (int p = 0; p < 4; p++)
      commit(8'(fill_index + p), append_descriptor(p, walk(base, 1, beats - 1), start + 32'(p)));
    for (int p = 0; p < 4; p++) arm(8'(fill_index + p), edge_of(start + 32'(p)) - 12);
    first = edge_of(start) + 2;
    for (int j = 0; j < beats + 3; j++) begin
      logic [255:0] data;
      data = random_beat();
      plan_beat(first + longint'(j), data);
      for (int p = 0; p < 4; p++)
        if (j >= p && j - p < beats) begin
          known_data[p][(base + j - p) % 1024] = data;
          known_valid[p][(base + j - p) % 1024] = 1;
        end
    end
    wait_until_edge(first + longint'(beats) + 12);
  endtask

  // comparison with the model

  function automatic void history_range(int i, longint around, output int low, output int high);
    low = 65535;
    high = 0;
    for (longint e = around - 8; e <= around + 4; e++) begin
      int slot;
      if (e < 0 || e > model.edge_index || e <= model.edge_index - model.HISTORY) continue;
      slot = int'(e % model.HISTORY);
      if (model.low_history[i][slot] < low) low = model.low_history[i][slot];
      if (model.high_history[i][slot] > high) high = model.high_history[i][slot];
    end
  endfunction

  // east outputs are unspecified for four edges after rst_n falls and zero from the 5th
  always @(negedge clk) begin
    bit check;
    check = !(edge_count > core_fall_edge && edge_count <= core_fall_edge + 4) && edge_count > 4;
    stream_check <= check;
    latency_check <= !(edge_count > core_fall_edge && edge_count <= core_fall_edge + 10) && edge_count > 10;
    if (check) begin
      for (int k = 0; k < 4; k++) begin
        if (dut_valid[k] !== ref_valid[k])
          fail($sformatf("stream %0d valid: model %b, unit %b", k, ref_valid[k], dut_valid[k]));
        else if (ref_valid[k] && model.east_known[k] && dut_data[k] !== ref_data[k])
          fail($sformatf("stream %0d data: model %h, unit %h", k, ref_data[k], dut_data[k]));
        else if (!ref_valid[k] && dut_data[k] !== '0)
          fail($sformatf("stream %0d data not zero while idle: %h", k, dut_data[k]));
      end
    end
  end

  // AXI outputs are compared after every axi_clk edge outside the reset windows
  always @(negedge clk) begin
    if (axi_clk === 1'b1) begin
      axi_check <= axi_count > axi_quiet_until && rst_n === 1'b1 && axi_rst_n === 1'b1;
      irq_check <= axi_count > irq_quiet_until && rst_n === 1'b1 && axi_rst_n === 1'b1;
      if (axi_count > axi_quiet_until && rst_n === 1'b1 && axi_rst_n === 1'b1) begin
        if (dut_awready !== ref_awready || dut_wready !== ref_wready || dut_arready !== ref_arready)
          fail($sformatf("ready aw/w/ar: model %b%b%b, unit %b%b%b", ref_awready, ref_wready, ref_arready,
                         dut_awready, dut_wready, dut_arready));
        if (dut_bvalid !== ref_bvalid)
          fail($sformatf("bvalid: model %b, unit %b", ref_bvalid, dut_bvalid));
        else if (ref_bvalid && dut_bresp !== ref_bresp)
          fail($sformatf("bresp: model %b, unit %b", ref_bresp, dut_bresp));
        if (dut_rvalid !== ref_rvalid)
          fail($sformatf("rvalid: model %b, unit %b", ref_rvalid, dut_rvalid));
        else if (ref_rvalid) begin
          if (dut_rresp !== ref_rresp) fail($sformatf("rresp: model %b, unit %b", ref_rresp, dut_rresp));
          case (model.read_kind)
            0: if (dut_rdata !== ref_rdata) fail($sformatf("rdata: model %h, unit %h", ref_rdata, dut_rdata));
            1: begin
              int low;
              int high;
              history_range(model.read_counter, model.read_hs_edge, low, high);
              if ($isunknown(dut_rdata) || dut_rdata[31:16] != 0 || int'(dut_rdata[15:0]) < low || int'(dut_rdata[15:0]) > high)
                fail($sformatf("ERR_COUNT[%0d] read %h, model allows %0d to %0d", model.read_counter, dut_rdata,
                               low, high));
            end
            2: begin
              if ($isunknown(dut_rdata) || dut_rdata[31:12] != 0) fail($sformatf("IRQ_STATUS read %h", dut_rdata));
              else
                for (int i = 0; i < 12; i++) begin
                  int low;
                  int high;
                  history_range(i, model.read_hs_edge, low, high);
                  if (model.read_mask[i] ? dut_rdata[i] : dut_rdata[i] ? high == 0 : low != 0)
                    fail($sformatf("IRQ_STATUS bit %0d read %b, model counter %0d to %0d, mask bit %b", i, dut_rdata[i],
                                   low, high, model.read_mask[i]));
                end
            end
            default: ;
          endcase
        end
      end
    end
  end

  // AXI outputs that a reset pulse holds low, from the 2nd axi_clk edge after rst_n falls and from
  // the 3rd after axi_rst_n falls, or the 4th when it falls just before an edge. The response valids
  // are low two edges sooner. The readies may rise before the first-accept edge, so they are only
  // judged while the reset is low. A power-on reset from time zero has no falling edge to count from.
  always @(negedge clk) begin
    if (axi_clk === 1'b1) begin
      bit core_hold;
      bit axi_hold;
      bit response_hold;
      core_hold = rst_n === 1'b0 && axi_count >= core_fall_axi + 2;
      axi_hold = axi_rst_n === 1'b0 && axi_count >= axi_fall_axi + axi_entry_edges;
      response_hold = axi_rst_n === 1'b0 && axi_count >= axi_fall_axi + axi_entry_edges - 2;
      if ((core_hold || axi_hold) && (dut_awready !== 1'b0 || dut_wready !== 1'b0 || dut_arready !== 1'b0))
        fail($sformatf("ready aw/w/ar %b%b%b while a reset holds the slave", dut_awready, dut_wready, dut_arready));
      if (response_hold && (dut_bvalid !== 1'b0 || dut_rvalid !== 1'b0))
        fail($sformatf("bvalid %b, rvalid %b in AXI reset", dut_bvalid, dut_rvalid));
      if (axi_hold && dut_irq !== 1'b0) fail($sformatf("irq %b in AXI reset", dut_irq));
    end
  end

  // irq judged against the model's counters and mask
  int irq_high_run = 0;
  int irq_low_run = 0;

  always @(negedge clk) begin
    if (axi_clk === 1'b1) begin
      bit high;
      bit low;
      high = 0;
      low = 1;
      for (int i = 0; i < 12; i++)
        if (!model.irq_mask[i]) begin
          if (model.count_low[i] != 0) high = 1;
          if (model.count_high[i] != 0) low = 0;
        end
      irq_high_run = high ? irq_high_run + 1 : 0;
      irq_low_run = low ? irq_low_run + 1 : 0;
      irq_high_due <= irq_high_run > IRQ_LAG_AXI;
      irq_low_due <= irq_low_run > IRQ_LAG_AXI;
    end
  end

  // ERR_OVF reads for the overflow property
  always @(negedge clk) begin
    if (axi_clk === 1'b1) begin
      overflow_read <= 0;
      if (ref_rvalid && model.read_kind == 1 && model.read_counter < 4) begin
        int low;
        int high;
        history_range(model.read_counter, model.read_hs_edge, low, high);
        overflow_read <= 1;
        overflow_low <= 16'(low);
        overflow_high <= 16'(high);
      end
    end
  end

  // resets

  task automatic drop_plans_after(longint at_edge);
    longint key;
    longint doomed [$];
    if (app_plan.first(key) != 0)
      do if (key > at_edge) doomed.push_back(key); while (app_plan.next(key) != 0);
    foreach (doomed[j]) app_plan.delete(doomed[j]);
    doomed.delete();
    if (cmd_plan.first(key) != 0)
      do if (key > at_edge) doomed.push_back(key); while (cmd_plan.next(key) != 0);
    foreach (doomed[j]) cmd_plan.delete(doomed[j]);
  endtask

  // A test that follows another in the same run starts from a pulse of both resets instead, which
  // keeps the reset bookkeeping of the checks.
  task automatic power_on();
    for (int w = 0; w < 4; w++) staging_shadow[w] = '0;
    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 1024; a++) known_valid[p][a] = 0;
    if (edge_count > 0) begin
      reset_pulse(1, 1, 0.25, 20);
    end else begin
      rst_n = 0;
      axi_rst_n = 0;
      wait_edges(20);
      #(period_ns * 0.25);
      rst_n = 1;
      axi_rst_n = 1;
      core_rise_edge = edge_count;
      core_rise_axi = axi_count;
      axi_rise_axi = axi_count;
      axi_quiet_until = axi_count + 6;
      irq_quiet_until = axi_count + 9;
    end
    wait_until_edge(core_rise_edge + 7);
    while (axi_count < core_rise_axi + 6) @(negedge clk);
  endtask

  // The bench counts every reset edge from the time it names. A late entry drops the pin just after
  // the next clk edge, as a synchronizer output that misses that edge would, and a late release holds
  // it one more cycle of its own clock, as a synchronizer that resolves a cycle late would. Either
  // gives the logic behind the synchronizer the same sequence as the real event.
  bit     late_entry = 0;
  bit     late_release = 0;
  longint core_pin_rise_edge = 0;

  task automatic reset_fall(bit core, bit axi);
    reset_generation++;
    if (core) begin
      app_valid = 0;
      cmd_valid = 0;
      core_fall_edge = edge_count;
      core_fall_axi = axi_count;
      drop_plans_after(edge_count);
      sync_edges.delete();
      sync_values.delete();
    end
    if (axi) begin
      axi_fall_axi = axi_count;
      axi_entry_edges = late_entry ? 4 : 3;
      for (int w = 0; w < 4; w++) staging_shadow[w] = '0;
    end
    axi_quiet_until = 1 << 30;
    irq_quiet_until = 1 << 30;
    if (late_entry) #(period_ns * 0.02);
    if (core) rst_n = 0;
    if (axi) axi_rst_n = 0;
  endtask

  task automatic reset_rise(bit core, bit axi);
    if (core) begin
      core_rise_edge = edge_count;
      core_rise_axi = axi_count;
    end
    if (axi) axi_rise_axi = axi_count;
    axi_quiet_until = axi_count + 6;
    irq_quiet_until = axi_count + 9;
    if (late_release && core) one_cycle_later(0);
    if (core) begin
      rst_n = 1;
      core_pin_rise_edge = edge_count;
    end
    if (late_release && axi) one_cycle_later(!core);
    if (axi) axi_rst_n = 1;
  endtask

  // the same phase one cycle of clk or axi_clk later
  realtime last_clk_time = 0;
  realtime last_axi_time = 0;

  always @(posedge clk) last_clk_time = $realtime;
  always @(posedge axi_clk) last_axi_time = $realtime;

  task automatic one_cycle_later(bit axi);
    realtime since;
    since = $realtime - (axi ? last_axi_time : last_clk_time);
    if (!axi && clk === 1'b1 && since > period_ns / 2.0) since = 0;
    if (axi && axi_clk === 1'b1 && since > period_ns) since = 0;
    if (axi) @(posedge axi_clk);
    else @(posedge clk);
    #(since);
  endtask

  // Delays are counted in clk edges and a fraction of the period, so that a fall just before an
  // edge stays there however long the clocks have run.
  task automatic wait_periods(real periods);
    realtime since;
    since = $realtime - last_clk_time;
    // called at a clk edge before the edge is recorded
    if (clk === 1'b1 && since > period_ns / 2.0) since = 0;
    repeat (int'($floor(periods))) @(posedge clk);
    #(since + (periods - $floor(periods)) * period_ns);
  endtask

  // rst_n alone or with axi_rst_n, falling a fraction of clk periods after an axi_clk edge
  task automatic reset_pulse(bit core, bit axi, real fall_after, int low_periods);
    @(posedge axi_clk);
    wait_periods(fall_after);
    reset_fall(core, axi);
    wait_periods(low_periods);
    reset_rise(core, axi);
  endtask

  // sustained workload and the latency figures

  bit          measuring = 0;
  logic [31:0] measure_start [4];
  int          measure_base [4];
  int          measure_seen [4];
  int          latency_low [4][4];
  int          latency_high [4][4];
  longint      window_first = 0;
  longint      window_last = -1;
  longint      window_beats = 0;

  always @(negedge clk) begin
    if (measuring) begin
      for (int k = 0; k < 4; k++) begin
        if (dut_valid[k] === 1'b1 && measure_seen[k] < 2000) begin
          int i;
          int bank;
          int latency;
          i = measure_seen[k];
          bank = (measure_base[k] + i) % 4;
          latency = int'(counter_now() - (measure_start[k] + 32'd6 + 32'(i)));
          if (latency < latency_low[k][bank]) latency_low[k][bank] = latency;
          if (latency > latency_high[k][bank]) latency_high[k][bank] = latency;
          measure_seen[k]++;
        end
        if (edge_count >= window_first && edge_count <= window_last && dut_valid[k] === 1'b1) window_beats++;
      end
    end
  end

  typedef struct {
    longint       at_edge;
    int           partition;
    int           lag;
    logic [255:0] data;
  } probe_t;

  probe_t probes [$];
  int     visible_least [4];

  always @(negedge clk) begin
    for (int j = 0; j < probes.size(); ) begin
      if (probes[j].at_edge == edge_count) begin
        int p;
        p = probes[j].partition;
        if (dut_valid[p] !== 1'b1) fail($sformatf("visibility probe on partition %0d returned no beat", p));
        else if (dut_data[p] === probes[j].data && probes[j].lag < visible_least[p]) visible_least[p] = probes[j].lag;
        probes.delete(j);
      end else begin
        j++;
      end
    end
  end

  task automatic test_workload();
    logic [31:0] fill_start;
    logic [31:0] run_start;
    logic [31:0] probe_start;
    int          append_base;
    longint      first;
    int          low;
    int          high;
    int          least;
    int          none [4];

    power_on();
    sync_now(32'd1000);

    fill_start = counter_now() + 440;
    run_start = fill_start + 1040;
    probe_start = run_start + 2040;
    for (int p = 0; p < 4; p++)
      commit(8'(p), append_descriptor(p, walk(0, 1, 255, 256, 3), fill_start + 32'(p)));
    for (int k = 0; k < 4; k++) begin
      measure_base[k] = $urandom_range(0, 1023);
      measure_start[k] = run_start + 32'(k);
      commit(8'(4 + k), read_descriptor(k, 4'(1 << k), walk(measure_base[k], 1, 249, 250, 7), measure_start[k]));
    end

    // the appends land two sub-banks away from partition 0's reads, so they never collide
    append_base = (measure_base[0] + 2 + 4 * $urandom_range(0, 255)) % 1024;
    commit(8'd8, append_descriptor(0, walk(append_base, 1, 249, 250, 7), run_start + 4));

    for (int p = 0; p < 4; p++) arm(8'(p), edge_of(fill_start + 32'(p)) - 12);
    first = edge_of(fill_start) + 2;
    for (int j = 0; j < 1027; j++) plan_beat(first + longint'(j), random_beat());
    for (int k = 0; k < 5; k++) arm(8'(4 + k), edge_of(run_start + 32'(k)) - 12);
    first = edge_of(run_start + 4) + 2;
    for (int j = 0; j < 2000; j++) plan_beat(first + longint'(j), random_beat());

    for (int k = 0; k < 4; k++) begin
      measure_seen[k] = 0;
      for (int b = 0; b < 4; b++) begin
        latency_low[k][b] = 1 << 20;
        latency_high[k][b] = -(1 << 20);
      end
      visible_least[k] = 99;
    end
    window_first = edge_of(run_start + 3 + 11);
    window_last = edge_of(run_start + 11 + 1999);
    window_beats = 0;
    measuring = 1;

    // visibility probes: a one-beat append that enters at t and a one-beat read at t + lag
    for (int p = 0; p < 4; p++)
      for (int lag = 3; lag <= 8; lag++) begin
        int          j;
        int          address;
        logic [31:0] start;
        j = 6 * p + lag - 3;
        address = $urandom_range(0, 1023);
        start = probe_start + 32'(12 * j);
        commit(8'(16 + 2 * j), append_descriptor(p, walk(address, 0, 0), start));
        commit(8'(17 + 2 * j), read_descriptor(p, 4'(1 << p), walk(address, 0, 0), start + 32'(lag)));
      end
    for (int p = 0; p < 4; p++)
      for (int lag = 3; lag <= 8; lag++) begin
        int          j;
        logic [31:0] start;
        probe_t      probe;
        j = 6 * p + lag - 3;
        start = probe_start + 32'(12 * j);
        arm(8'(16 + 2 * j), edge_of(start) - 12);
        arm(8'(17 + 2 * j), edge_of(start + 32'(lag)) - 12);
        probe.at_edge = edge_of(start + 32'(lag) + 6) + 5;
        probe.partition = p;
        probe.lag = lag;
        probe.data = random_beat();
        plan_beat(edge_of(start) + 6, probe.data);
        probes.push_back(probe);
      end

    wait_counter(probe_start + 32'(12 * 24) + 40);
    measuring = 0;

    for (int p = 0; p < 4; p++) none[p] = 0;
    counters_expect(none, none, 0, 0, 0, 0);

    low = 1 << 20;
    high = -(1 << 20);
    for (int k = 0; k < 4; k++) begin
      if (measure_seen[k] != 2000) fail($sformatf("stream %0d delivered %0d of 2000 beats", k, measure_seen[k]));
      for (int b = 0; b < 4; b++) begin
        if (latency_low[k][b] < low) low = latency_low[k][b];
        if (latency_high[k][b] > high) high = latency_high[k][b];
      end
    end
    least = 0;
    for (int p = 0; p < 4; p++) if (visible_least[p] > least) least = visible_least[p];
    $display("FIGURE stream_beats_per_cycle %0.3f", real'(window_beats) / real'(window_last - window_first + 1));
    $display("FIGURE read_latency_max_cycles %0d", high);
    $display("FIGURE read_latency_spread_cycles %0d", high - low);
    $display("FIGURE append_visible_cycles %0d", least);
    $display("FIGURE sustained_from_ns %0.1f", real'(window_first) * period_ns);
    $display("FIGURE sustained_to_ns %0.1f", real'(window_last) * period_ns);
    if (high != 5 || low != 5) fail($sformatf("read latency %0d to %0d cycles, expected 5", low, high));
    if (least != 5) fail($sformatf("append visible after %0d cycles, expected 5", least));
    if (window_beats != 4 * (window_last - window_first + 1)) fail("fewer than four beats per cycle in the sustained window");
  endtask

  // collisions and the append buffer

  task automatic collide_run(int partition, logic [7:0] index, logic [31:0] start, logic [63:0] append_walk,
                             logic [63:0] read_walk, int beats, ref logic [255:0] data [16]);
    commit(index, append_descriptor(partition, append_walk, start));
    commit(index + 8'd1, read_descriptor(partition, 4'(1 << partition), read_walk, start + 2));
    arm(index, edge_of(start) - 12);
    arm(index + 8'd1, edge_of(start + 2) - 12);
    for (int m = 0; m < beats; m++) begin
      data[m] = random_beat();
      plan_beat(edge_of(start + 4) + longint'(m), data[m]);
    end
  endtask

  // Partition p collides in sub-bank (p + round) % 4, where seven beats are buffered and the
  // eighth is dropped. A plain round repeats four addresses and every entry retires, oldest first.
  // A cancelling round then appends directly to all eight addresses, which cancels every entry.
  // Addresses step by 37 rows, so that the rows of the entries take every bit pattern.
  task automatic buffer_rounds(logic [31:0] value);
    logic [31:0] s;
    int          base;
    logic [63:0] append_walk;
    logic [7:0]  index;

    s = value + 40;
    for (int round = 0; round < 6; round++)
      for (int p = 0; p < 4; p++) begin
        base = round < 4 ? (p + 37 * round) % 1024 : p + 20 + 37 * (round - 4);
        append_walk = round < 4 ? walk(base, 148, 3, 0, 1) : walk(base, 148, 3, 592, 1, 0, 1);
        index = 8'(40 + 8 * round + 2 * p);
        commit(index, append_descriptor(p, append_walk, s + 32'(48 * round + p)));
        commit(index + 8'd1, read_descriptor(p, 4'(1 << p), walk(base, 148, 10 - p), s + 32'(48 * round + 4 + p)));
      end
    for (int p = 0; p < 4; p++) begin
      commit(8'(88 + 2 * p), read_descriptor(p, 4'(1 << p), walk(p, 148, 3, 37, 3), s + 32'(300 + 40 * p)));
      commit(8'(89 + 2 * p), read_descriptor(p, 4'(1 << p), walk(p + 20, 148, 7, 37, 1), s + 32'(460 + 40 * p)));
    end
    sync_now(value);

    for (int round = 0; round < 6; round++) begin
      for (int p = 0; p < 4; p++) begin
        arm(8'(40 + 8 * round + 2 * p), edge_of(s + 32'(48 * round + p)) - 12);
        arm(8'(41 + 8 * round + 2 * p), edge_of(s + 32'(48 * round + 4 + p)) - 12);
      end
      for (int m = 0; m < (round < 4 ? 8 : 16); m++)
        plan_beat(edge_of(s + 32'(48 * round + 9)) + longint'(m), random_beat());
    end
    for (int p = 0; p < 4; p++) begin
      arm(8'(88 + 2 * p), edge_of(s + 32'(300 + 40 * p)) - 12);
      arm(8'(89 + 2 * p), edge_of(s + 32'(460 + 40 * p)) - 12);
    end
    wait_counter(s + 660);
  endtask

  // Age order against entry number. Of eight beats in sub-bank X, the last a meet reads of X and
  // take entries 0 to a - 1. Seven beats in sub-bank Y then meet reads of Y: the first takes entry
  // a, and the others take the entries that X frees one per cycle, so entry a is older than every
  // entry below it. Reads then alternate between another sub-bank and Y, so that one entry retires
  // in every other cycle and the next read finds its beat. Each case starts from its own SYNC, so
  // the stored descriptors serve every case.
  task automatic buffer_order(logic [31:0] value);
    logic [31:0] s;
    int          x;
    int          y;
    logic [7:0]  index;
    longint      at_edge;

    s = value + 40;
    for (int p = 0; p < 4; p++) begin
      x = (p + 2) % 4 + 600;
      y = p + 800;
      index = 8'(96 + 9 * p);
      commit(index, append_descriptor(p, walk(x, 148, 6, (y - x + 1024) % 1024, 1), s));
      commit(index + 8'd1, read_descriptor(p, 4'(1 << p), walk(y, 148, 6), s + 13));
      commit(index + 8'd2, read_descriptor(p, 4'(1 << p), walk(y + 1, 1023, 1, 148, 6), s + 20));
      for (int a = 1; a <= 6; a++)
        commit(index + 8'(2 + a), read_descriptor(p, 4'(1 << p), walk(x, 148, a - 1), s + 32'(13 - a)));
    end
    write_expect(SYNC_VALUE, value);

    for (int p = 0; p < 4; p++)
      for (int a = 1; a <= 6; a++) begin
        index = 8'(96 + 9 * p);
        at_edge = edge_count + 4;
        plan_sync(at_edge, value);
        arm(index, edge_of(s) - 12);
        arm(index + 8'(2 + a), edge_of(s + 32'(13 - a)) - 12);
        arm(index + 8'd1, edge_of(s + 13) - 12);
        arm(index + 8'd2, edge_of(s + 20) - 12);
        for (int m = 0; m < 14; m++) plan_beat(edge_of(s + 8) + longint'(m), random_beat());
        wait_counter(s + 44);
      end
  endtask

  // Every ordered pair of entries (m, k) as the two oldest of sub-bank Y, m the older. Seven beats of
  // sub-bank X fill the buffer, and entries 0 to k - 1 are cancelled by direct appends and stored
  // again, which leaves k the oldest of X. Entry m is cancelled, and two beats of Y then take m and k,
  // because storing a beat of Y retires the oldest entry of X. A read of Y holds both for a cycle
  // before they retire.
  task automatic buffer_pairs(logic [31:0] value);
    logic [31:0] s;
    logic [31:0] t;
    logic [7:0]  index;
    int          p;
    int          x;
    int          y;
    int          z;
    int          slot;
    int          entry;

    s = value + 40;
    t = s + 10;
    for (int k = 0; k < 7; k++) begin
      p = k % 4;
      x = 64 * (k % 4) + (k + 1) % 4;
      y = 64 * (k % 4) + (k + 2) % 4;
      z = 64 * (k % 4) + (k + 3) % 4;
      index = 8'(132 + 14 * k);
      commit(index, append_descriptor(p, walk(x, 4, 6), t - 3));
      commit(index + 8'd1, read_descriptor(p, 4'(1 << p), walk(x, 4, 5), t - 2));
      commit(index + 8'd2, read_descriptor(p, 4'(1 << p), walk((x + 1020) % 1024, (y - x + 1024) % 1024, 1, 4, k + 1),
                                            t + 4));
      if (k > 0) commit(index + 8'd3, append_descriptor(p, walk(x, 28, 1, 4, k - 1), t + 5));
      commit(index + 8'd4, append_descriptor(p, walk(y + 48, 4, 1), t + 32'(7 + 2 * k)));
      commit(index + 8'd5, read_descriptor(p, 4'(1 << p), walk(y, 4, 1), t + 32'(8 + 2 * k)));
      commit(index + 8'd6, read_descriptor(p, 4'(1 << p), walk(y, 4, 13), t + 32'(30 + 2 * k)));
      commit(index + 8'd7, read_descriptor(p, 4'(1 << p), walk((x + 1020) % 1024, 4, 14), t + 32'(50 + 2 * k)));
      slot = 0;
      for (int m = 0; m < 7; m++) begin
        if (m == k) continue;
        entry = m < k ? x + 28 + 4 * m : x + 4 * m;
        commit(index + 8'(8 + slot), append_descriptor(p, walk(entry, (z - entry + 1024) % 1024, 1),
                                                       t + 32'(5 + 2 * k)));
        slot++;
      end
    end
    write_expect(SYNC_VALUE, value);

    for (int k = 0; k < 7; k++) begin
      slot = 0;
      for (int m = 0; m < 7; m++) begin
        if (m == k) continue;
        index = 8'(132 + 14 * k);
        plan_sync(edge_count + 4, value);
        arm(index, edge_of(t - 3) - 12);
        arm(index + 8'd1, edge_of(t - 2) - 12);
        arm(index + 8'd2, edge_of(t + 4) - 12);
        if (k > 0) arm(index + 8'd3, edge_of(t + 5) - 12);
        arm(index + 8'(8 + slot), edge_of(t + 32'(5 + 2 * k)) - 12);
        arm(index + 8'd4, edge_of(t + 32'(7 + 2 * k)) - 12);
        arm(index + 8'd5, edge_of(t + 32'(8 + 2 * k)) - 12);
        arm(index + 8'd6, edge_of(t + 32'(30 + 2 * k)) - 12);
        arm(index + 8'd7, edge_of(t + 32'(50 + 2 * k)) - 12);
        for (int c = 0; c < 11 + 2 * k; c++) plan_beat(edge_of(t + 32'(c)), random_beat());
        slot++;
        wait_counter(t + 32'(80 + 2 * k));
      end
    end
  endtask

  task automatic test_collide();
    logic [31:0]  base;
    logic [31:0]  check;
    logic [255:0] run_a [16];
    logic [255:0] run_b [16];
    logic [255:0] run_c [16];
    logic [255:0] run_d [16];
    int           ovf [4];
    int           none [4];

    power_on();
    sync_now(32'd5000);
    fill(0, 256);
    write_expect(IRQ_MASK, 32'h0000_0ff0);

    // every append beat m meets read beat m: both start four cycles apart
    base = counter_now() + 400;
    // six buffered with two pairs on one address, and reads of buffered beats
    collide_run(1, 8'd20, base, walk(64, 4, 2, 0, 1), walk(32, 4, 9), 6, run_a);
    // APPEND_DEPTH buffered in sub-bank 0, the next one dropped while a retire happens, then more in sub-bank 1
    collide_run(2, 8'd22, base + 40, walk(128, 4, 6, 1, 1), walk(0, 4, 6, 1, 1), 14, run_b);
    // three buffered, then three direct appends to the same addresses cancel them
    collide_run(3, 8'd24, base + 80, walk(200, 4, 2, 0, 1), walk(8, 4, 2), 6, run_c);
    // six buffered over two sub-banks, which retire two at a time
    collide_run(0, 8'd26, base + 120, walk(100, 1, 1, 4, 2), walk(40, 1, 1, 4, 2), 6, run_d);

    // a read of a still buffered beat returns the old content
    expect_beat(1, base + 2 + 6 + 8, known_data[1][64]);
    expect_beat(1, base + 2 + 6 + 9, known_data[1][68]);

    known_data[1][64] = run_a[3];
    known_data[1][68] = run_a[4];
    known_data[1][72] = run_a[5];
    for (int m = 0; m < 7; m++) known_data[2][128 + 4 * m] = run_b[m];
    for (int m = 8; m < 14; m++) known_data[2][129 + 4 * (m - 7)] = run_b[m];
    known_data[3][200] = run_c[3];
    known_data[3][204] = run_c[4];
    known_data[3][208] = run_c[5];
    known_data[0][100] = run_d[0];
    known_data[0][101] = run_d[1];
    known_data[0][104] = run_d[2];
    known_data[0][105] = run_d[3];
    known_data[0][108] = run_d[4];
    known_data[0][109] = run_d[5];

    // read every touched beat back once the buffers have drained
    check = base + 200;
    commit(8'd28, read_descriptor(1, 4'b0010, walk(64, 4, 2), check));
    commit(8'd29, read_descriptor(2, 4'b0100, walk(128, 1, 27), check + 10));
    commit(8'd30, read_descriptor(3, 4'b1000, walk(200, 4, 2), check + 40));
    commit(8'd31, read_descriptor(0, 4'b0001, walk(100, 1, 1, 4, 2), check + 50));
    arm(8'd28, edge_of(check) - 12);
    arm(8'd29, edge_of(check + 10) - 12);
    arm(8'd30, edge_of(check + 40) - 12);
    arm(8'd31, edge_of(check + 50) - 12);
    for (int i = 0; i < 3; i++) expect_beat(1, check + 6 + 32'(i), known_data[1][64 + 4 * i]);
    for (int i = 0; i < 28; i++) expect_beat(2, check + 16 + 32'(i), known_data[2][128 + i]);
    for (int i = 0; i < 3; i++) expect_beat(3, check + 46 + 32'(i), known_data[3][200 + 4 * i]);
    expect_beat(0, check + 56, known_data[0][100]);
    expect_beat(0, check + 57, known_data[0][101]);
    expect_beat(0, check + 58, known_data[0][104]);
    expect_beat(0, check + 59, known_data[0][105]);
    wait_counter(check + 80);

    for (int p = 0; p < 4; p++) begin
      ovf[p] = p == 2 ? 1 : 0;
      none[p] = 0;
    end
    counters_expect(ovf, none, 0, 0, 0, 0);
    read_expect(IRQ_STATUS, 32'h0000_0004);
    if (dut_irq !== 1'b1) fail("irq low with ERR_OVF[2] set and unmasked");
    write_expect(IRQ_MASK, 32'h0000_0fff);
    wait_edges(12);
    if (dut_irq !== 1'b0) fail("irq high with every counter masked");

    buffer_rounds(32'd30000);
    buffer_order(32'd40000);
    buffer_pairs(32'd50000);
    for (int p = 0; p < 4; p++) ovf[p] = (p == 2 ? 1 : 0) + 6;
    counters_expect(ovf, none, 0, 0, 0, 0);
  endtask

  // stream scheduling and the crossbar

  task automatic read_stream(int partition, logic [3:0] mask, logic [7:0] index, int base, int beats,
                             logic [31:0] start, bit expected = 1);
    commit(index, read_descriptor(partition, mask, walk(base, 1, beats - 1), start));
    arm(index, edge_of(start) - 12);
    if (expected)
      for (int i = 0; i < beats; i++)
        for (int k = 0; k < 4; k++)
          if (mask[k] && known_valid[partition][(base + i) % 1024])
            expect_beat(k, start + 6 + 32'(i), known_data[partition][(base + i) % 1024]);
  endtask

  task automatic append_stream(int partition, logic [7:0] index, int base, int beats, logic [31:0] start);
    commit(index, append_descriptor(partition, walk(base, 1, beats - 1), start));
    arm(index, edge_of(start) - 12);
  endtask

  task automatic test_streams();
    logic [31:0]  s;
    logic [255:0] data [12];
    int           busy [4];
    int           none [4];

    power_on();
    sync_now(32'd7000);
    fill(0, 256);

    // descriptors first, so that every start below keeps its lead
    s = counter_now() + 700;

    // gapless pair on partition 0, then one that overlaps and is dropped
    read_stream(0, 4'b0001, 8'd30, 0, 10, s);
    read_stream(0, 4'b0001, 8'd31, 100, 10, s + 10);
    read_stream(0, 4'b0001, 8'd32, 50, 4, s + 19, 0);
    expect_idle(0, s + 26);
    expect_idle(0, s + 27);

    // partition 1 switches from stream 1 to stream 2 with no gap
    read_stream(1, 4'b0010, 8'd33, 10, 10, s + 30);
    read_stream(1, 4'b0100, 8'd34, 20, 10, s + 40);

    // multicast to streams 0 and 3
    read_stream(2, 4'b1001, 8'd35, 30, 8, s + 60);

    // partitions 2 and 3 on stream 3 for five cycles, the lower one wins
    read_stream(2, 4'b1000, 8'd36, 60, 8, s + 80);
    commit(8'd37, read_descriptor(3, 4'b1000, walk(70, 1, 7), s + 83));
    arm(8'd37, edge_of(s + 83) - 12);
    for (int j = 5; j < 8; j++) expect_beat(3, s + 89 + 32'(j), known_data[3][70 + j]);

    // an append stream dropped while the previous one still waits for beats
    append_stream(3, 8'd38, 300, 8, s + 100);
    append_stream(3, 8'd39, 200, 2, s + 110);
    append_stream(3, 8'd40, 500, 2, s + 125);
    for (int m = 0; m < 12; m++) data[m] = random_beat();
    for (int m = 0; m < 4; m++) plan_beat(edge_of(s + 104) + longint'(m), data[m]);
    for (int m = 4; m < 8; m++) plan_beat(edge_of(s + 111) + longint'(m), data[m]);
    plan_beat(edge_of(s + 128), data[8]);
    plan_beat(edge_of(s + 129), data[9]);
    for (int m = 0; m < 8; m++) begin
      known_data[3][300 + m] = data[m];
      known_valid[3][300 + m] = 1;
    end
    for (int m = 0; m < 2; m++) begin
      known_data[3][500 + m] = data[8 + m];
      known_valid[3][500 + m] = 1;
    end

    // three read streams chained through the next-descriptor register
    read_stream(1, 4'b0010, 8'd41, 0, 20, s + 160);
    read_stream(1, 4'b0010, 8'd42, 40, 5, s + 180);
    read_stream(1, 4'b0010, 8'd43, 60, 3, s + 185);
    read_stream(1, 4'b0010, 8'd44, 80, 2, s + 188);

    // read back what the append streams wrote
    read_stream(3, 4'b1000, 8'd45, 300, 8, s + 200);
    read_stream(3, 4'b1000, 8'd46, 200, 2, s + 210);
    read_stream(3, 4'b1000, 8'd47, 500, 2, s + 215);

    // two streams clash in the same three cycles, which count three
    commit(8'd48, read_descriptor(0, 4'b0011, walk(0, 1, 3), s + 225));
    commit(8'd49, read_descriptor(1, 4'b0011, walk(4, 1, 3), s + 226));
    arm(8'd48, edge_of(s + 225) - 12);
    arm(8'd49, edge_of(s + 226) - 12);
    for (int i = 0; i < 4; i++) begin
      expect_beat(0, s + 231 + 32'(i), known_data[0][i]);
      expect_beat(1, s + 231 + 32'(i), known_data[0][i]);
    end
    expect_beat(0, s + 235, known_data[1][7]);
    expect_beat(1, s + 235, known_data[1][7]);

    wait_counter(s + 260);
    for (int p = 0; p < 4; p++) begin
      busy[p] = p == 0 || p == 3 ? 1 : 0;
      none[p] = 0;
    end
    counters_expect(none, busy, 0, 0, 0, 5 + 3);

    // a lone clash on each stream, from partitions 0 and 1 and from 2 and 3
    s = counter_now() + 800;
    for (int k = 0; k < 4; k++) begin
      logic [31:0] c;
      c = s + 32'(16 * k);
      read_stream(0, 4'(1 << k), 8'(60 + 4 * k), 8 * k, 2, c, 0);
      read_stream(1, 4'(1 << k), 8'(61 + 4 * k), 8 * k, 1, c + 1, 0);
      read_stream(2, 4'(1 << k), 8'(62 + 4 * k), 8 * k, 2, c + 3, 0);
      read_stream(3, 4'(1 << k), 8'(63 + 4 * k), 8 * k, 1, c + 4, 0);
      for (int i = 0; i < 2; i++) begin
        expect_beat(k, c + 6 + 32'(i), known_data[0][8 * k + i]);
        expect_beat(k, c + 9 + 32'(i), known_data[2][8 * k + i]);
      end
    end
    wait_counter(s + 80);

    walk_shapes();
    counters_expect(none, busy, 0, 0, 0, 5 + 3 + 8);
  endtask

  // Pages and groups on every partition, with counts past 128 and strides that wrap. Reads take
  // even addresses and appends odd ones, so they never collide. Each walk but the first and the
  // read-backs is loaded while the other generator of its partition is in the middle of one whose
  // shape differs in every field, single beat and single page included, and the read-backs repeat
  // the four append walks.
  task automatic walk_shapes();
    logic [31:0] s;
    logic [63:0] shape [12];
    int          offset [12];
    bit          append [12];
    logic [7:0]  index;

    fill(256, 256);
    shape[0] = walk(0, 0, 0, 2, 130);
    shape[1] = walk(1, 0, 0, 8, 140);
    shape[2] = walk(0, 2, 3, 8, 3, 32, 15);
    shape[3] = walk(1019, 0, 0, 0, 0, 1016, 150);
    shape[4] = walk(100, 2, 1, 10, 4, 12, 20);
    shape[5] = walk(5, 8, 2, 32, 3, 128, 10);
    shape[6] = walk(508, 0, 0, 0, 0, 1022, 250);
    shape[7] = walk(7, 8, 1, 1000, 2, 40, 5);
    offset = '{0, 4, 160, 260, 422, 580, 640, 860, 920, 1070, 1230, 1370};
    for (int i = 0; i < 8; i++) append[i] = i % 2 == 1;
    for (int i = 8; i < 12; i++) begin
      shape[i] = shape[2 * i - 15];
      append[i] = 0;
    end

    // stored ahead of a SYNC, which frees the starts from the time the commits take
    s = 32'd60100;
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 12; i++) begin
        index = 8'(96 + 12 * p + i);
        if (append[i]) commit(index, append_descriptor(p, shape[i], s + 32'(p + offset[i])));
        else commit(index, read_descriptor(p, 4'(1 << p), shape[i], s + 32'(p + offset[i])));
      end
    sync_now(32'd60000);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 12; i++) arm(8'(96 + 12 * p + i), edge_of(s + 32'(p + offset[i])) - 12);

    // beats every cycle for the first and last append walks, every other cycle for the two between
    for (int m = 0; m < 141; m++) plan_beat(edge_of(s + 10) + longint'(m), random_beat());
    for (int m = 0; m < 151; m++) plan_beat(edge_of(s + 270) + longint'(2 * m), random_beat());
    for (int m = 0; m < 132; m++) plan_beat(edge_of(s + 590) + longint'(2 * m), random_beat());
    for (int m = 0; m < 36; m++) plan_beat(edge_of(s + 870) + longint'(m), random_beat());
    wait_counter(s + 1430);
  endtask

  // starts, the command FIFO and the queue

  task automatic test_starts();
    logic [31:0] s;
    logic [31:0] z;
    logic [31:0] fresh_value;
    longint      e;
    longint      sync_at;
    longint      head_edge;
    int          none [4];

    power_on();

    // ARM before any SYNC
    commit(8'd1, read_descriptor(0, 4'b0001, walk(0, 1, 3), 32'd100));
    arm(8'd1, edge_count + 4);
    wait_edges(20);

    sync_now(32'd5000);
    fill(0, 64);

    // four starts in four consecutive cycles
    s = counter_now() + 250;
    for (int p = 0; p < 4; p++) read_stream(p, 4'(1 << p), 8'(2 + p), 4 * p, 4, s + 32'(p));
    wait_counter(s + 20);

    // lead of exactly LEAD_MIN, one less, and a late command, with an idle FIFO and slave
    e = edge_count + 200;
    commit(8'd6, read_descriptor(1, 4'b0010, walk(8, 1, 1), counter_at(e) + LEAD_MIN));
    commit(8'd7, read_descriptor(2, 4'b0100, walk(8, 1, 1), counter_at(e + 20) + LEAD_MIN - 1));
    commit(8'd8, read_descriptor(3, 4'b1000, walk(8, 1, 1), counter_at(e + 40) + 3));
    arm(8'd6, e);
    arm(8'd7, e + 20);
    arm(8'd8, e + 40);
    expect_beat(1, counter_at(e) + LEAD_MIN + 6, known_data[1][8]);
    expect_beat(1, counter_at(e) + LEAD_MIN + 7, known_data[1][9]);
    expect_idle(2, counter_at(e + 20) + LEAD_MIN - 1 + 6);
    expect_idle(3, counter_at(e + 40) + 3 + 6);
    wait_until_edge(e + 80);

    // starts out of order, and an equal start, are late
    s = counter_now() + 300;
    commit(8'd9, read_descriptor(0, 4'b0001, walk(16, 1, 1), s));
    commit(8'd10, read_descriptor(1, 4'b0010, walk(16, 1, 1), s - 10));
    commit(8'd11, read_descriptor(2, 4'b0100, walk(16, 1, 1), s));
    commit(8'd12, read_descriptor(3, 4'b1000, walk(16, 1, 1), s + 5));
    for (int j = 0; j < 4; j++) arm(8'(9 + j), edge_of(s) - 40 + 2 * j);
    expect_beat(0, s + 6, known_data[0][16]);
    expect_idle(1, s - 4);
    expect_idle(2, s + 6);
    expect_beat(3, s + 11, known_data[3][16]);
    wait_counter(s + 20);

    // Eight are queued and the ninth finds the queue full. The SYNC then drops all
    // but the head, which matched its start in the cycle before the load.
    z = counter_now() + 450;
    for (int j = 0; j < 9; j++)
      commit(8'(13 + j), read_descriptor(j % 4, 4'(1 << (j % 4)), walk(24, 1, 0), z + 32'(j)));
    fresh_value = 32'd20000;
    commit(8'd50, read_descriptor(2, 4'b0100, walk(32, 1, 1), fresh_value + 40));
    write_expect(SYNC_VALUE, fresh_value);
    for (int j = 0; j < 9; j++) arm(8'(13 + j), edge_of(z) - 60 + longint'(j));
    head_edge = edge_of(z);
    sync_at = head_edge - 1;
    arm(8'd50, sync_at - 3);
    expectations.push_back('{head_edge + 6 + 5, 0, known_data[0][24], 1});
    for (int j = 1; j < 4; j++) expectations.push_back('{head_edge + longint'(j) + 6 + 5, j, '0, 0});
    plan_sync(sync_at, fresh_value);
    expect_beat(2, fresh_value + 46, known_data[2][32]);
    expect_beat(2, fresh_value + 47, known_data[2][33]);
    wait_counter(fresh_value + 60);

    // SYNC with an empty queue drops nothing
    sync_now(fresh_value);

    // Five commits take the macro port during a burst of late commands. The FIFO
    // reaches four entries after the third and drops one command after each.
    commit(8'd22, read_descriptor(0, 4'b0001, walk(0, 1, 0), 32'd5));
    e = edge_count + 10;
    for (int j = 0; j < 80; j++) arm(8'd22, e + longint'(j));
    wait_until_edge(e + 6);
    for (int j = 0; j < 5; j++) write_expect(DESC_COMMIT, 32'(23 + j));
    wait_until_edge(e + 100);

    // counter wrap
    commit(8'd51, read_descriptor(0, 4'b0001, walk(40, 1, 1), 32'hffff_fff0));
    commit(8'd52, read_descriptor(1, 4'b0010, walk(40, 1, 1), 32'hffff_fffe));
    commit(8'd53, read_descriptor(2, 4'b0100, walk(40, 1, 1), 32'hffff_ffff));
    commit(8'd54, read_descriptor(3, 4'b1000, walk(40, 1, 1), 32'h0000_0003));
    commit(8'd55, read_descriptor(0, 4'b0001, walk(40, 1, 1), 32'hffff_fff8));
    // a read and an append stream whose beats cross the wrap, a stream after the late ARM, and the
    // appended beats read back
    commit(8'd57, read_descriptor(3, 4'b1000, walk(44, 1, 7), 32'hffff_fff4));
    commit(8'd58, append_descriptor(2, walk(600, 1, 5), 32'hffff_fffb));
    commit(8'd59, read_descriptor(1, 4'b0010, walk(48, 1, 3), 32'h0000_0020));
    commit(8'd60, read_descriptor(2, 4'b0100, walk(600, 1, 5), 32'h0000_0040));
    sync_now(32'hffff_ff80);
    arm(8'd51, edge_of(32'hffff_fff0) - 20);
    arm(8'd57, edge_of(32'hffff_fff4) - 20);
    arm(8'd58, edge_of(32'hffff_fffb) - 20);
    arm(8'd52, edge_of(32'hffff_fffe) - 20);
    arm(8'd53, edge_of(32'hffff_ffff) - 20);
    arm(8'd54, edge_of(32'h0000_0003) - 20);
    arm(8'd55, edge_of(32'h0000_0010));
    arm(8'd59, edge_of(32'h0000_0020) - 12);
    arm(8'd60, edge_of(32'h0000_0040) - 12);
    for (int i = 0; i < 6; i++) begin
      known_data[2][600 + i] = random_beat();
      plan_beat(edge_of(32'hffff_fffd + 32'(i)), known_data[2][600 + i]);
      expect_beat(2, 32'h0000_0046 + 32'(i), known_data[2][600 + i]);
    end
    expect_beat(0, 32'hffff_fff6, known_data[0][40]);
    for (int i = 0; i < 8; i++) expect_beat(3, 32'hffff_fffa + 32'(i), known_data[3][44 + i]);
    expect_beat(1, 32'h0000_0004, known_data[1][40]);
    expect_beat(2, 32'h0000_0005, known_data[2][40]);
    expect_beat(3, 32'h0000_0009, known_data[3][40]);
    expect_idle(0, 32'hffff_fffe);
    for (int i = 0; i < 4; i++) expect_beat(1, 32'h0000_0026 + 32'(i), known_data[1][48 + i]);
    wait_counter(32'h0000_0060);

    for (int p = 0; p < 4; p++) none[p] = 0;
    counters_expect(none, none, 1 + 2 + 2 + 77 + 1, 1 + 3, 1, 0);

    // ERR_FLUSH to 128, the first count with bit 7 alone, and irq unmasked for it only
    write_expect(IRQ_MASK, 32'h0000_0bff);
    write_expect(SYNC_VALUE, 32'd40000);
    commit(8'd56, read_descriptor(1, 4'b0010, walk(0, 1, 0), 32'd40500));
    e = edge_count + 10;
    for (int j = 0; j < 127; j++) begin
      arm(8'd56, e + longint'(12 * j));
      plan_sync(e + longint'(12 * j + 8), 32'd40000);
    end
    wait_until_edge(e + 12 * 127 + 20);
    counters_expect(none, none, 1 + 2 + 2 + 77 + 1, 1 + 3, 128, 0);
    read_expect(IRQ_STATUS, 32'h0000_0400);
    if (dut_irq !== 1'b1) fail("irq low with ERR_FLUSH at 128 and unmasked");
  endtask

  // AXI slave

  task automatic test_axi();
    logic [31:0]  value;
    logic [127:0] d;
    logic [15:0]  unmapped [8];
    logic [31:0]  b;
    longint       e;
    int           none [4];

    power_on();
    for (int p = 0; p < 4; p++) none[p] = 0;

    // reset values
    for (int w = 0; w < 4; w++) read_expect(16'(4 * w), '0);
    read_expect(DESC_COMMIT, '0);
    read_expect(SYNC_VALUE, '0);
    read_expect(IRQ_MASK, '0);
    read_expect(IRQ_STATUS, '0);
    counters_expect(none, none, 0, 0, 0, 0);

    // every read-write register, with the channels offset and the responses held
    for (int w = 0; w < 4; w++) begin
      value = $urandom;
      axi_write(16'(4 * w), value, w, 3 - w, w);
      if (last_bresp !== OKAY) fail("staging write not OKAY");
      axi_read(16'(4 * w), w);
      if (last_rdata !== value || last_rresp !== OKAY) fail($sformatf("staging word %0d read %h", w, last_rdata));
    end
    value = $urandom;
    write_expect(SYNC_VALUE, value);
    read_expect(SYNC_VALUE, value);
    write_expect(IRQ_MASK, 32'hffff_ffff);
    read_expect(IRQ_MASK, 32'h0000_0fff);
    write_expect(IRQ_MASK, 32'h0000_0000);
    read_expect(DESC_COMMIT, '0);

    // unmapped addresses answer SLVERR, read zero and change nothing
    unmapped = '{16'h0020, 16'h003c, 16'h0070, 16'h0100, 16'h0ffc, 16'h2000, 16'h8000, 16'hfffc};
    foreach (unmapped[j]) begin
      write_expect(unmapped[j], $urandom, SLVERR);
      read_expect(unmapped[j], '0, SLVERR);
    end
    for (int w = 0; w < 4; w++) read_expect(16'(4 * w), staging_shadow[w]);
    read_expect(SYNC_VALUE, value);
    read_expect(IRQ_MASK, '0);

    // commit and read back, reserved bits included
    d = {$urandom, $urandom, $urandom, $urandom};
    commit(8'd5, d);
    for (int w = 0; w < 4; w++) read_expect(DESC_READ + 16'(16 * 5 + 4 * w), d[32 * w +: 32]);

    // writes to read-only registers answer OKAY and change nothing
    write_expect(IRQ_STATUS, 32'hffff_ffff);
    read_expect(IRQ_STATUS, '0);
    write_expect(DESC_READ + 16'(16 * 5 + 4), ~d[63:32]);
    read_expect(DESC_READ + 16'(16 * 5 + 4), d[63:32]);

    // address bits [1:0] are ignored
    read_expect(DESC_READ + 16'(16 * 5 + 4 + 3), d[63:32]);
    read_expect(SYNC_VALUE + 16'd2, value);
    d = ~d;
    commit(8'd255, d);
    for (int w = 0; w < 4; w++) read_expect(DESC_READ + 16'(16 * 255 + 4 * w), d[32 * w +: 32]);

    // Commands arrive every cycle while the slave commits and reads back. Each
    // access holds the fetch for one cycle, and with a lead of 12 and a four-entry
    // FIFO the stream starts stay on time for two of them.
    sync_now(32'd3000);
    fill(0, 64);
    e = edge_count + 1200;
    b = counter_at(e) + 12;
    for (int j = 0; j < 24; j++)
      commit(8'(100 + j), read_descriptor(j % 4, 4'(1 << (j % 4)), walk(j, 0, 0), b + 32'(j)));
    for (int j = 0; j < 24; j++) begin
      arm(8'(100 + j), e + longint'(j));
      expect_beat(j % 4, b + 6 + 32'(j), known_data[j % 4][j]);
    end
    wait_until_edge(e);
    fork
      write_expect(DESC_COMMIT, 32'd201);
      begin
        axi_read(DESC_READ + 16'(16 * 101 + 12));
        if (last_rdata !== desc_shadow[101][127:96]) fail("read-back during commands differs");
      end
    join
    wait_until_edge(e + 60);
    for (int w = 0; w < 4; w++) read_expect(DESC_READ + 16'(16 * 201 + 4 * w), desc_shadow[123][32 * w +: 32]);

    // irq with and without its mask
    commit(8'd60, read_descriptor(0, 4'b0001, walk(0, 0, 0), counter_now()));
    for (int j = 0; j < 3; j++) arm(8'd60, edge_count + 4 + 2 * j);
    wait_edges(30);
    counter_expect(ERR_LATE, 3);
    if (dut_irq !== 1'b1) fail("irq low with ERR_LATE set and unmasked");
    write_expect(IRQ_MASK, 32'h0000_0100);
    wait_edges(12);
    if (dut_irq !== 1'b0) fail("irq high with ERR_LATE masked");
    read_expect(IRQ_STATUS, '0);
    write_expect(IRQ_MASK, 32'h0000_0000);
    read_expect(IRQ_STATUS, 32'h0000_0100);
    wait_edges(12);
    if (dut_irq !== 1'b1) fail("irq low after ERR_LATE was unmasked");

    // counter clear
    write_expect(ERR_COUNT + 16'(4 * ERR_LATE), $urandom);
    counter_expect(ERR_LATE, 0);
    read_expect(IRQ_STATUS, '0);
    wait_edges(12);
    if (dut_irq !== 1'b0) fail("irq high after the counter was cleared");
    write_expect(ERR_COUNT + 16'(4 * ERR_XBAR), '0);
    counters_expect(none, none, 0, 0, 0, 0);

    // ERR_XBAR saturation, from two streams of 65,536 beats and two short ones that prolong the clash
    b = counter_now() + 400;
    commit(8'd61, read_descriptor(0, 4'b0001, walk(0, 1, 255, 0, 255), b));
    commit(8'd62, read_descriptor(1, 4'b0001, walk(0, 1, 255, 0, 255), b + 1));
    commit(8'd63, read_descriptor(2, 4'b0001, walk(0, 1, 15), b + 65530));
    commit(8'd64, read_descriptor(3, 4'b0001, walk(0, 1, 15), b + 65540));
    arm(8'd61, edge_of(b) - 12);
    arm(8'd62, edge_of(b + 1) - 12);
    arm(8'd63, edge_of(b + 65530) - 12);
    arm(8'd64, edge_of(b + 65540) - 12);
    wait_counter(b + 65580);
    counters_expect(none, none, 0, 0, 0, 65535);
    read_expect(IRQ_STATUS, 32'h0000_0800);
    write_expect(ERR_COUNT + 16'(4 * ERR_XBAR), '0);
    counter_expect(ERR_XBAR, 0);
  endtask

  // resets at their minimum length

  // the later four fall just before a clk edge, two of them entering one edge late, and release late
  real fall_phase [8] = '{0.25, 0.75, 1.25, 1.75, 0.99, 1.99, 0.99, 1.99};

  task automatic release_way(int it);
    late_release = it >= 4;
    late_entry = it == 5 || it == 6;
  endtask

  task automatic traffic(logic [7:0] index, int read_partition, int append_partition, int beats,
                         logic [31:0] start);
    commit(index, read_descriptor(read_partition, 4'(1 << read_partition), walk(0, 1, beats - 1), start));
    commit(index + 8'd1, append_descriptor(append_partition, walk(512, 1, beats - 1), start + 1));
    arm(index, edge_of(start) - 12);
    arm(index + 8'd1, edge_of(start + 1) - 12);
    for (int j = 0; j < beats; j++) plan_beat(edge_of(start + 1) + 2 + longint'(j), random_beat());
  endtask

  task automatic read_back_region(logic [7:0] index, int partition, int base, int beats, logic [31:0] start);
    commit(index, read_descriptor(partition, 4'(1 << partition), walk(base, 1, beats - 1), start));
    arm(index, edge_of(start) - 12);
    for (int i = 0; i < beats; i++)
      if (known_valid[partition][base + i])
        expect_beat(partition, start + 6 + 32'(i), known_data[partition][base + i]);
  endtask

  task automatic late_arm(logic [7:0] index);
    longint at_edge;
    at_edge = edge_count + 4;
    while (cmd_plan.exists(at_edge)) at_edge++;
    arm(index, at_edge);
  endtask

  task automatic test_reset_core();
    logic [31:0]  s;
    logic [31:0]  kept_sync;
    logic [127:0] kept;
    int           none [4];

    power_on();
    for (int p = 0; p < 4; p++) none[p] = 0;
    sync_now(32'd2000);
    fill(0, 128);
    kept_sync = 32'h1234_0000;
    write_expect(SYNC_VALUE, kept_sync);
    write_expect(IRQ_MASK, 32'h0000_00f0);
    kept = {$urandom, $urandom, $urandom, $urandom};
    commit(8'd90, kept);
    commit(8'd91, read_descriptor(0, 4'b0001, walk(0, 0, 0), 32'd1));

    for (int it = 0; it < 8; it++) begin
      s = counter_now() + 160;
      traffic(8'(60 + 2 * (it % 4)), it % 4, (it + 1) % 4, 60, s);
      late_arm(8'd91);
      wait_counter(s + 30);

      // a commit and a read-back in flight when rst_n falls
      fork
        begin
          axi_write(DESC_COMMIT, 32'(70 + it));
          if (last_bresp !== SLVERR) fail("commit cut by rst_n not answered SLVERR");
        end
        begin
          axi_read(DESC_READ + 16'(16 * 90));
          if (last_rresp !== SLVERR || last_rdata !== '0) fail("read-back cut by rst_n not SLVERR with zero data");
        end
        begin
          axi_wait();
          release_way(it);
          reset_pulse(1, 0, fall_phase[it], 8);
        end
      join
      if (last_b_edge > core_rise_axi + 7 || last_r_edge > core_rise_axi + 7)
        fail("access cut by rst_n answered after the slave should accept again");

      // an ARM at the 5th edge after the pin rises is ignored; the first certain edges after release
      arm(8'd91, core_pin_rise_edge + 5);
      plan_sync(core_rise_edge + 7, kept_sync);
      axi_read(SYNC_VALUE, 0, core_rise_axi + 7);
      if (last_rdata !== kept_sync) fail("SYNC_VALUE lost in a core reset");

      // the AXI domain keeps its registers; the core domain is cleared
      read_expect(IRQ_MASK, 32'h0000_00f0);
      for (int w = 0; w < 4; w++) read_expect(16'(4 * w), staging_shadow[w]);
      counters_expect(none, none, 0, 0, 0, 0);
      for (int w = 0; w < 4; w++) read_expect(DESC_READ + 16'(16 * 90 + 4 * w), kept[32 * w +: 32]);

      // SRAM contents survive
      s = counter_now() + 120;
      read_back_region(8'd80, it % 4, 0, 60, s);
      read_back_region(8'd81, (it + 2) % 4, 64, 40, s + 60);
      wait_counter(s + 110);
    end
    late_release = 0;
    late_entry = 0;
  endtask

  task automatic test_reset_axi();
    logic [31:0]  s;
    int           late;
    int           none [4];
    logic [127:0] d;

    power_on();
    for (int p = 0; p < 4; p++) none[p] = 0;
    sync_now(32'd4000);
    fill(0, 128);
    commit(8'd91, read_descriptor(0, 4'b0001, walk(0, 0, 0), 32'd1));
    late = 0;

    for (int it = 0; it < 8; it++) begin
      write_expect(SYNC_VALUE, 32'habcd_0000 + it);
      write_expect(IRQ_MASK, 32'h0000_000f);
      late_arm(8'd91);
      late++;
      s = counter_now() + 200;
      traffic(8'(60 + 3 * (it % 4)), it % 4, (it + 1) % 4, 80, s);
      commit(8'(62 + 3 * (it % 4)), read_descriptor((it + 2) % 4, 4'(1 << ((it + 2) % 4)), walk(0, 1, 19), s + 60));
      arm(8'(62 + 3 * (it % 4)), edge_of(s + 60) - 12);
      d = {$urandom, $urandom, $urandom, $urandom};
      for (int w = 0; w < 4; w++) write_expect(16'(4 * w), d[32 * w +: 32]);
      wait_counter(s + 30);

      // streams, appends and commands go on while the slave is in reset
      fork
        begin
          axi_write(DESC_COMMIT, 32'(70 + it));
          if (!write_aborted) fail("commit answered although axi_rst_n cut it");
        end
        begin
          axi_wait();
          release_way(it);
          reset_pulse(0, 1, fall_phase[it], 16);
        end
      join

      axi_read(16'h0000, 0, axi_rise_axi + 7);
      if (last_rdata !== '0) fail("DESC_WORD0 kept through an AXI reset");
      for (int w = 1; w < 4; w++) read_expect(16'(4 * w), '0);
      read_expect(SYNC_VALUE, '0);
      read_expect(IRQ_MASK, '0);
      counters_expect(none, none, late, 0, 0, 0);
      wait_edges(12);
      if (dut_irq !== 1'b1) fail("irq low after an AXI reset with ERR_LATE set");

      // the cut commit may have landed or not, so write it again
      commit(8'(70 + it), d);
      for (int w = 0; w < 4; w++) read_expect(DESC_READ + 16'(16 * (70 + it) + 4 * w), d[32 * w +: 32]);
      wait_counter(s + 120);
    end
    late_release = 0;
    late_entry = 0;
  endtask

  task automatic test_reset_both();
    logic [31:0]  s;
    logic [127:0] kept;
    int           none [4];

    power_on();
    for (int p = 0; p < 4; p++) none[p] = 0;
    sync_now(32'd6000);
    fill(0, 128);
    kept = {$urandom, $urandom, $urandom, $urandom};
    commit(8'd90, kept);
    commit(8'd91, read_descriptor(0, 4'b0001, walk(0, 0, 0), 32'd1));

    for (int it = 0; it < 8; it++) begin
      write_expect(SYNC_VALUE, 32'h5555_0000);
      write_expect(IRQ_MASK, 32'h0000_0ff0);
      late_arm(8'd91);
      s = counter_now() + 160;
      traffic(8'(60 + 2 * (it % 4)), it % 4, (it + 1) % 4, 60, s);
      wait_counter(s + 30);

      fork
        begin
          axi_write(DESC_COMMIT, 32'(70 + it));
          if (!write_aborted) fail("commit answered although both resets cut it");
        end
        begin
          // rst_n at its minimum of 8 clk cycles in the even iterations, 16 in the odd ones
          axi_wait();
          release_way(it);
          @(posedge axi_clk);
          wait_periods(fall_phase[it]);
          reset_fall(1, 1);
          wait_periods(it % 2 == 0 ? 8 : 16);
          reset_rise(1, it % 2 == 1);
          arm(8'd91, core_pin_rise_edge + 5);
          plan_sync(core_rise_edge + 7, '0);
          if (it % 2 == 0) begin
            if (late_release) wait_periods(7);
            else wait_periods(8);
            reset_rise(0, 1);
          end
        end
      join

      // SYNC_VALUE is back at zero, so the counter restarts from zero
      axi_read(SYNC_VALUE, 0, axi_rise_axi + 7);
      if (last_rdata !== '0) fail("SYNC_VALUE kept through both resets");
      read_expect(IRQ_MASK, '0);
      for (int w = 0; w < 4; w++) read_expect(16'(4 * w), '0);
      counters_expect(none, none, 0, 0, 0, 0);
      for (int w = 0; w < 4; w++) read_expect(DESC_READ + 16'(16 * 90 + 4 * w), kept[32 * w +: 32]);

      s = counter_now() + 160;
      read_back_region(8'd80, it % 4, 0, 60, s);
      read_back_region(8'd81, (it + 2) % 4, 64, 40, s + 60);
      wait_counter(s + 110);
    end
    late_release = 0;
    late_entry = 0;
  endtask

  // Both resets at their minimum from power on, the pins high until a fraction of a cycle in, so that
  // the state before the fall is whatever the simulator starts from.
  task automatic power_on_min();
    rst_n = 1;
    axi_rst_n = 1;
    for (int w = 0; w < 4; w++) staging_shadow[w] = '0;
    #(period_ns * 0.3);
    reset_fall(1, 1);
    wait_periods(8);
    reset_rise(1, 0);
    wait_periods(8);
    reset_rise(0, 1);
    while (axi_count < axi_rise_axi + 6) @(negedge clk);
  endtask

  // One reset of the minimum length cuts an access, falling the given number of clk periods after the
  // axi_clk edge of its handshake, or before it. The access is a commit, a read-back, a counter clear
  // or a counter read, and each outcome that the interface manual allows is accepted.
  typedef enum int {CUT_COMMIT, CUT_READBACK, CUT_CLEAR, CUT_COUNT} cut_t;

  int cut_points = 0;

  task automatic cut_access(cut_t kind, bit axi_reset, real offset);
    logic [127:0] old_descriptor;
    logic [127:0] new_descriptor;
    logic [7:0]   index;
    logic [1:0]   word;
    logic [31:0]  count;
    logic [1:0]   response;
    logic [31:0]  data;
    bit           answered;
    longint       handshake;

    index = 8'(200 + cut_points % 16);
    word = 2'(cut_points % 4);
    cut_points++;
    old_descriptor = desc_shadow[index];
    new_descriptor = {$urandom, $urandom, $urandom, $urandom};
    count = 0;
    case (kind)
      CUT_COMMIT: for (int w = 0; w < 4; w++) write_expect(16'(4 * w), new_descriptor[32 * w +: 32]);
      CUT_CLEAR, CUT_COUNT: begin
        late_arm(8'd91);
        wait_edges(16);
        axi_read(ERR_COUNT + 16'(4 * ERR_LATE));
        count = last_rdata;
        if (count == 0) fail("ERR_LATE still zero after a late ARM");
      end
      default: ;
    endcase

    // the handshake four axi_clk edges ahead, which leaves room for a fall before it
    @(negedge clk iff axi_clk === 1'b1);
    handshake = axi_count + 4;
    fork
      begin
        case (kind)
          CUT_COMMIT: begin
            axi_write(DESC_COMMIT, 32'(index), 0, 0, 0, handshake);
            answered = !write_aborted;
            response = last_bresp;
          end
          CUT_CLEAR: begin
            axi_write(ERR_COUNT + 16'(4 * ERR_LATE), 32'd0, 0, 0, 0, handshake);
            answered = !write_aborted;
            response = last_bresp;
          end
          CUT_READBACK: begin
            axi_read(DESC_READ + 16'(16 * index + 4 * word), 0, handshake);
            answered = !read_aborted;
            response = last_rresp;
            data = last_rdata;
          end
          default: begin
            axi_read(ERR_COUNT + 16'(4 * ERR_LATE), 0, handshake);
            answered = !read_aborted;
            response = last_rresp;
            data = last_rdata;
          end
        endcase
      end
      begin
        #((8.0 + offset) * period_ns - ($realtime - last_axi_time));
        reset_fall(!axi_reset, axi_reset);
        wait_periods(axi_reset ? 16 : 8);
        reset_rise(!axi_reset, axi_reset);
      end
    join
    while (axi_count < (axi_reset ? axi_rise_axi : core_rise_axi) + 6) @(negedge clk);

    // a core reset answers every cut access, SLVERR with zero data; an AXI reset may leave it unanswered
    if (!axi_reset && !answered) fail($sformatf("access %0d cut by rst_n %0.2f periods in never answered", kind, offset));
    if (answered && response != OKAY && (axi_reset || response != SLVERR))
      fail($sformatf("access %0d cut %0.2f periods in answered %b", kind, offset, response));
    case (kind)
      CUT_COMMIT: begin
        logic [127:0] stored;
        for (int w = 0; w < 4; w++) begin
          axi_read(DESC_READ + 16'(16 * index + 4 * w));
          stored[32 * w +: 32] = last_rdata;
        end
        if (answered && response == OKAY ? stored !== new_descriptor
                                          : stored !== new_descriptor && stored !== old_descriptor)
          fail($sformatf("commit cut %0.2f periods in, answered %0d/%b, left %h", offset, answered, response, stored));
        desc_shadow[index] = stored;
      end
      CUT_READBACK:
        if (answered && (response == OKAY ? data !== old_descriptor[32 * word +: 32] : data !== '0))
          fail($sformatf("read-back cut %0.2f periods in gave %h/%b", offset, data, response));
      CUT_CLEAR: begin
        axi_read(ERR_COUNT + 16'(4 * ERR_LATE));
        if (axi_reset ? last_rdata !== '0 && (answered || last_rdata !== count) : last_rdata !== '0)
          fail($sformatf("ERR_LATE at %0d after a clear cut %0.2f periods in, answered %0d, from %0d", last_rdata,
                         offset, answered, count));
      end
      CUT_COUNT:
        if (answered && (response == OKAY ? data !== count : data !== '0))
          fail($sformatf("ERR_LATE read cut %0.2f periods in gave %h/%b, the count was %0d", offset, data, response,
                         count));
      default: ;
    endcase
  endtask

  task automatic test_reset_sweep();
    int none [4];

    power_on_min();
    for (int p = 0; p < 4; p++) none[p] = 0;
    counters_expect(none, none, 0, 0, 0, 0);
    commit(8'd91, read_descriptor(0, 4'b0001, walk(0, 0, 0), 32'd1));
    for (int i = 0; i < 16; i++) commit(8'(200 + i), {$urandom, $urandom, $urandom, $urandom});

    // Every half cycle from the earliest fall that still lets the handshake happen until past the
    // response: rst_n drops the readies at the 2nd axi_clk edge and axi_rst_n at the 3rd.
    for (int i = 0; i < 20; i++) cut_access(CUT_COMMIT, 0, -1.75 + 0.5 * i);
    for (int i = 0; i < 24; i++) cut_access(CUT_READBACK, 0, -1.75 + 0.5 * i);
    for (int i = 0; i < 12; i++) cut_access(CUT_CLEAR, 0, -1.75 + 0.5 * i);
    for (int i = 0; i < 10; i++) cut_access(CUT_COUNT, 0, -1.75 + 0.5 * i);
    for (int i = 0; i < 28; i++) cut_access(CUT_COMMIT, 1, -5.75 + 0.5 * i);
    for (int i = 0; i < 32; i++) cut_access(CUT_READBACK, 1, -5.75 + 0.5 * i);
    for (int i = 0; i < 22; i++) cut_access(CUT_CLEAR, 1, -5.75 + 0.5 * i);
    for (int i = 0; i < 20; i++) cut_access(CUT_COUNT, 1, -5.75 + 0.5 * i);
  endtask

  // A write and a read are left unanswered with BREADY and RREADY low, and axi_rst_n falls two or
  // three axi_clk cycles after both valids rise. axi_clk has a single phase to clk in this bench, so
  // the fall alternates instead between the two clk cycles of the axi_clk cycle, a quarter clk cycle
  // either side of its middle, to stay off every clk edge.
  task automatic test_reset_response();
    logic [31:0] value;
    logic [31:0] mask;

    power_on();
    value = 32'h5a5a_0000;
    sync_now(value);

    for (int it = 0; it < 8; it++) begin
      mask = 32'($urandom_range(1, 12'hfff));
      fork
        axi_write(IRQ_MASK, mask, 0, 0, 100);
        axi_read(SYNC_VALUE, 100);
        begin
          int waited;
          for (waited = 0; waited < 16 && !(dut_bvalid === 1'b1 && dut_rvalid === 1'b1); waited++) axi_wait();
          if (dut_bvalid !== 1'b1 || dut_rvalid !== 1'b1)
            fail("bvalid and rvalid not both high with BREADY and RREADY low");
          repeat (1 + it % 2) @(posedge axi_clk);
          reset_pulse(0, 1, (it / 2) % 2 == 0 ? 0.75 : 1.25, 16);
        end
      join
      if (!write_aborted || !read_aborted) fail("a held response was taken although BREADY and RREADY stayed low");

      // the slave restarts with its registers cleared and serves as before
      axi_read(IRQ_MASK, 0, axi_rise_axi + 7);
      if (last_rdata !== '0) fail("IRQ_MASK kept through an AXI reset");
      read_expect(SYNC_VALUE, '0);
      value = 32'h5a5a_0000 + 32'(it + 1);
      write_expect(IRQ_MASK, mask);
      read_expect(IRQ_MASK, mask);
      write_expect(SYNC_VALUE, value);
      read_expect(SYNC_VALUE, value);
    end
  endtask

  // seeded random traffic

  bit     random_beats = 0;
  longint random_end = 0;

  always @(negedge clk) begin
    if (random_beats && edge_count + 3 < random_end && $urandom_range(0, 99) < 60 && !app_plan.exists(edge_count + 3))
      plan_beat(edge_count + 3, random_beat());
  end

  function automatic logic [63:0] random_walk();
    return walk($urandom_range(0, 255), $urandom_range(0, 5), $urandom_range(0, 7), $urandom_range(0, 40),
                $urandom_range(0, 2), $urandom_range(0, 300), $urandom_range(0, 1));
  endfunction

  // Long reads and appends on every partition whose pages each stay in one sub-bank and step
  // through the sub-banks alike, with random page lengths, so that they fall in and out of step.
  // They fill, retire, cancel and overflow the append buffers in orders that no directed case takes.
  task automatic buffer_storm(logic [7:0] index);
    logic [31:0] s;
    int          base;
    int          step;
    int          length;

    s = counter_now() + 500;
    for (int p = 0; p < 4; p++) begin
      base = $urandom_range(0, 1023);
      step = $urandom_range(0, 1023);
      length = $urandom_range(0, 11);
      commit(index + 8'(2 * p), read_descriptor(p, 4'(1 << p), walk(base, 4 * $urandom_range(1, 3), length, step,
                                                                     320 / (length + 1)), s + 32'(p)));
      base = (base + 4 * $urandom_range(0, 255)) % 1024;
      step = (step + 4 * $urandom_range(0, 255)) % 1024;
      length = $urandom_range(0, 9);
      commit(index + 8'(2 * p + 1), append_descriptor(p, walk(base, 4 * $urandom_range(0, 3), length, step,
                                                               260 / (length + 1)), s + 32'(4 + p)));
    end
    for (int p = 0; p < 4; p++) begin
      arm(index + 8'(2 * p), edge_of(s + 32'(p)) - 12);
      arm(index + 8'(2 * p + 1), edge_of(s + 32'(4 + p)) - 12);
    end
    for (int m = 0; m < 400; m++)
      if ($urandom_range(0, 99) < 85) plan_beat(edge_of(s + 10) + longint'(m), random_beat());
    wait_counter(s + 440);
  endtask

  task automatic test_random();
    logic [31:0] next_start;
    logic [31:0] last_start;
    logic [31:0] start;
    int          slot;
    int          lead;
    int          pick;
    longint      at_edge;
    logic [7:0]  recent [$];

    power_on();
    sync_now($urandom);
    fill(0, 256);
    write_expect(IRQ_MASK, 32'($urandom_range(0, 4095)));
    for (int storm = 0; storm < 4; storm++) buffer_storm(8'(192 + 8 * storm));

    random_end = edge_count + 2600;
    random_beats = 1;
    next_start = counter_now() + 80;
    last_start = '0;
    slot = 0;
    while (edge_count < random_end - 200) begin
      pick = $urandom_range(0, 99);
      if (pick < 65) begin
        // a stream whose start keeps at least 12 cycles of lead
        logic [127:0] d;
        logic [7:0]   index;
        if (edge_of(next_start) < edge_count + 70) next_start = counter_now() + 70;
        start = next_start;
        next_start = next_start + 32'($urandom_range(4, 16));
        index = 8'(128 + slot);
        slot = (slot + 1) % 64;
        if ($urandom_range(0, 99) < 30) d = append_descriptor($urandom_range(0, 3), random_walk(), start);
        else d = read_descriptor($urandom_range(0, 3), 4'($urandom_range(1, 15)), random_walk(), start);
        commit(index, d);
        lead = $urandom_range(12, 20);
        at_edge = edge_of(start) - longint'(lead);
        while (cmd_plan.exists(at_edge) && at_edge < edge_of(start) - 12) at_edge++;
        if (at_edge <= edge_count + 2 || cmd_plan.exists(at_edge)) continue;
        arm(index, at_edge);
        last_start = start;
        recent.push_back(index);
        if (recent.size() > 8) void'(recent.pop_front());
      end else if (pick < 72) begin
        // a command whose start has passed
        if (recent.size() > 4) late_arm(recent[0]);
      end else if (pick < 77) begin
        // a start behind the last accepted one
        logic [7:0] index;
        if (last_start == 0 || edge_of(last_start) < edge_count + 40) continue;
        index = 8'(128 + slot);
        slot = (slot + 1) % 64;
        commit(index, read_descriptor($urandom_range(0, 3), 4'($urandom_range(1, 15)), random_walk(),
                                      last_start - 32'($urandom_range(0, 3))));
        at_edge = edge_of(last_start) - 14;
        while (cmd_plan.exists(at_edge) && at_edge < edge_of(last_start) - 12) at_edge++;
        if (at_edge > edge_count + 2 && !cmd_plan.exists(at_edge)) arm(index, at_edge);
      end else begin
        // register traffic
        int what;
        what = $urandom_range(0, 9);
        case (what)
          0: axi_read(16'(4 * $urandom_range(0, 3)), $urandom_range(0, 2));
          1: axi_read(ERR_COUNT + 16'(4 * $urandom_range(0, 11)), $urandom_range(0, 2));
          2: axi_read(IRQ_STATUS);
          3: axi_write(IRQ_MASK, $urandom, 0, 0, $urandom_range(0, 2));
          4: axi_write(ERR_COUNT + 16'(4 * $urandom_range(0, 11)), $urandom);
          5: axi_read(16'h0020 + 16'(4 * $urandom_range(0, 7)));
          6: axi_write($urandom_range(0, 1) ? IRQ_STATUS : 16'h1000 + 16'($urandom_range(0, 4095)), $urandom);
          7: if (recent.size() > 0) axi_read(DESC_READ + 16'(16 * recent[recent.size() - 1] + 4 * $urandom_range(0, 3)));
          8: axi_read(SYNC_VALUE);
          default: axi_read(IRQ_MASK);
        endcase
      end
    end
    random_beats = 0;
    wait_until_edge(random_end + 100);
    for (int i = 0; i < 12; i++) axi_read(ERR_COUNT + 16'(4 * i));
  endtask

  // counter clears

  // The run stores every descriptor once, with starts counted from CLEAR_SYNC, and each case that
  // needs the counter loads it with a SYNC of its own, so that the queue starts empty.
  localparam logic [31:0] CLEAR_SYNC = 32'd10000;
  localparam int          FILL_LEAD = 120;
  localparam logic [7:0]  LATE_INDEX = 8'd20;
  localparam logic [7:0]  FULL_INDEX = 8'd21;
  localparam logic [7:0]  PROBE_INDEX = 8'd30;
  localparam logic [7:0]  FLUSH_INDEX = 8'd70;

  typedef enum int {QUEUE_DROP, FIFO_DROP, BOTH_DROPS, FULL_STREAM, FULL_LONG} full_case_t;
  typedef enum int {PLACE_XBAR, PLACE_BUSY, PLACE_OVF, PLACE_FLUSH, PLACE_ORDER} place_t;

  int         clear_counts [12];
  int         event_counters [$];
  longint     event_edges [$];
  longint     arm_edges [$];
  logic [7:0] arm_indices [$];
  longint     arm_fetches [$];
  bit         port_taken [longint];
  int         steal_lag = -1;

  function automatic void note(int i, longint at_edge);
    event_counters.push_back(i);
    event_edges.push_back(at_edge);
  endfunction

  // the noted events into the expected counts; the cleared counter keeps those from edge c on
  function automatic void settle(int cleared, longint c);
    if (cleared >= 0) clear_counts[cleared] = 0;
    foreach (event_counters[j])
      if ((event_counters[j] != cleared || event_edges[j] >= c) && clear_counts[event_counters[j]] < 65535)
        clear_counts[event_counters[j]]++;
    event_counters.delete();
    event_edges.delete();
  endfunction

  task automatic check_counts();
    axi_request_t request;
    request = request_of(ERR_COUNT, '0);
    request.job = COUNTERS;
    expected_counts = clear_counts;
    queue_read(request);
  endtask

  // Axi_clk edge a is clk edge 2a - 1 in the bench's counts. A write to ERR_COUNT[i] with its
  // handshake at axi_clk edge b takes effect at b + 1, so its first clk edge c is 2b + 2.
  task automatic clear_counter(int i, longint b);
    if (b <= axi_count + 1) plan_faults++;
    axi_write(ERR_COUNT + 16'(4 * i), $urandom, 0, 0, 0, b);
    if (last_write_edge != b || last_bresp !== OKAY)
      fail($sformatf("clear of ERR_COUNT[%0d] taken at axi_clk edge %0d and answered %b, planned for %0d", i,
                     last_write_edge, last_bresp, b));
  endtask

  // a read with its handshake at axi_clk edge r sees the events registered up to clk edge 2r - 1,
  // and after a clear only those from c on, which is open for 2r = c
  task automatic count_at(int i, longint r, int value);
    axi_request_t request;
    if (r <= axi_count + 1) plan_faults++;
    request = request_of(ERR_COUNT + 16'(4 * i), 32'(value));
    request.check = 1;
    request.at_edge = r;
    queue_read(request);
    if (last_ar_edge != r)
      fail($sformatf("read of ERR_COUNT[%0d] taken at axi_clk edge %0d, planned for %0d", i, last_ar_edge, r));
  endtask

  // a read-back takes the descriptor macro port for one cycle
  task automatic take_port(longint r);
    if (r <= axi_count + 1) plan_faults++;
    axi_read(DESC_READ + 16'(16 * PROBE_INDEX), 0, r);
    if (last_ar_edge != r) fail($sformatf("read-back taken at axi_clk edge %0d, planned for %0d", last_ar_edge, r));
  endtask

  function automatic void add_arm(longint at_edge, logic [7:0] index);
    arm_edges.push_back(at_edge);
    arm_indices.push_back(index);
  endfunction

  // The fetch edge of each ARM, or -1 where the full FIFO drops it. An ARM enters the FIFO at e + 2,
  // and the head leaves at every edge whose cycle no read-back takes the macro port.
  function automatic void walk_fifo();
    int fifo [$];
    int next;
    arm_fetches.delete();
    foreach (arm_edges[j]) arm_fetches.push_back(-1);
    next = 0;
    for (longint n = arm_edges[0] + 2; next < arm_edges.size() || fifo.size() > 0; n++) begin
      int held;
      held = fifo.size();
      if (held > 0 && !port_taken.exists(n)) arm_fetches[fifo.pop_front()] = n;
      if (next < arm_edges.size() && arm_edges[next] + 2 == n) begin
        if (held < 4) fifo.push_back(next);
        next++;
      end
    end
  endfunction

  // plans the ARMs and notes what each registers: a drop at the full FIFO, or its check at f + 3
  function automatic void play_arms(bit synced);
    walk_fifo();
    foreach (arm_edges[j]) begin
      arm(arm_indices[j], arm_edges[j]);
      if (arm_fetches[j] < 0) note(ERR_FULL, arm_edges[j] + 2);
      else if (!synced || arm_indices[j] == LATE_INDEX) note(ERR_LATE, arm_fetches[j] + 3);
      else if (arm_indices[j] == FULL_INDEX) note(ERR_FULL, arm_fetches[j] + 3);
    end
    arm_edges.delete();
    arm_indices.delete();
    port_taken.delete();
  endfunction

  // before any SYNC every ARM is late; one registers at c + d
  task automatic late_single(int d);
    longint b;
    longint c;
    b = axi_count + 12;
    c = 2 * b + 2;
    add_arm(c + d - 6, LATE_INDEX);
    play_arms(0);
    clear_counter(ERR_LATE, b);
    wait_until_edge(c + 16);
    settle(ERR_LATE, c);
    check_counts();
  endtask

  // late ARMs in consecutive cycles, the first registering `phase` edges before c
  task automatic late_burst(int phase, int length);
    longint b;
    longint c;
    b = axi_count + 16 + phase / 2;
    c = 2 * b + 2;
    for (int k = 0; k < length; k++) add_arm(c - phase - 6 + k, LATE_INDEX);
    play_arms(0);
    clear_counter(ERR_LATE, b);
    wait_until_edge(c - phase + length + 16);
    settle(ERR_LATE, c);
    check_counts();
  endtask

  // ERR_LATE from zero to past 65,535 with one ARM in every cycle, cleared while it stays saturated;
  // reads on the way see the count at their own edge
  task automatic late_saturate();
    int     at_clear;
    int     total;
    longint b;
    longint c;
    longint first;
    b = axi_count + 4;
    clear_counter(ERR_LATE, b);
    settle(ERR_LATE, 2 * b + 2);

    // event k registers at first + 5 + k, and event at_clear at c
    at_clear = 65546;
    total = at_clear + 40;
    first = edge_count + 20;
    if ((first + 5 + longint'(at_clear)) % 2 != 0) first++;
    c = first + 5 + longint'(at_clear);
    b = c / 2 - 1;
    for (int k = 0; k < total; k++) add_arm(first + longint'(k), LATE_INDEX);
    play_arms(0);
    fork
      begin
        count_at(ERR_LATE, b - 8, 'hfff7);
        count_at(ERR_LATE, b - 4, 'hffff);
        count_at(ERR_LATE, b, 'hffff);
        count_at(ERR_LATE, b + 5, 8);
      end
      clear_counter(ERR_LATE, b);
    join
    wait_until_edge(c + 60);
    settle(ERR_LATE, c);
    check_counts();
  endtask

  // The manual leaves open in which cycle a read-back takes the port. An ARM at the minimum lead
  // that enters at base + 15 is late exactly when its fetch, due at base + 18, has to wait.
  task automatic find_steal_lag();
    int late;
    int lates;
    lates = 0;
    late = clear_counts[ERR_LATE];
    for (int lag = 0; lag < 8; lag++) begin
      longint base;
      base = edge_count + 30;
      if ((base + 19 - longint'(lag)) % 2 != 0) base++;
      plan_sync(base, CLEAR_SYNC);
      arm(PROBE_INDEX, base + 15);
      take_port((base + 19 - longint'(lag)) / 2);
      wait_until_edge(base + 60);
      axi_read(ERR_COUNT + 16'(4 * ERR_LATE));
      if (last_rdata !== 32'(late)) begin
        steal_lag = lag;
        lates++;
      end
      late = int'(last_rdata);
    end
    $display("read-back holds the fetch at clk edge %0d after its handshake", steal_lag);
    if (lates != 1) fail($sformatf("%0d read-backs made an ARM at the minimum lead late, expected 1", lates));
    clear_counts[ERR_LATE] += lates;
  endtask

  // Eight queued streams fill the queue, and ARMs follow in consecutive cycles. In all but the
  // first case three read-backs each hold one fetch, which takes the FIFO from one entry to four,
  // so that the ARM written at x is dropped there. ARMs of LATE_INDEX are late, and those of
  // FULL_INDEX find the queue full. The long case adds 100 to ERR_FULL without a clear.
  task automatic full_run(full_case_t kind, int d);
    longint b;
    longint c;
    longint x;
    longint base;
    longint first_read;
    b = axi_count + 40;
    c = 2 * b + 2;
    x = c + d;
    base = x - (kind == QUEUE_DROP ? 30 : 55);
    first_read = (x - steal_lag) / 2 - 16;
    plan_sync(base, CLEAR_SYNC);
    for (int j = 0; j < 8; j++) add_arm(base + 4 + j, 8'(10 + j));
    if (kind == QUEUE_DROP) begin
      add_arm(x - 6, FULL_INDEX);
    end else begin
      for (int t = 0; t < 3; t++) port_taken[2 * (first_read + 8 * t) - 1 + steal_lag] = 1;
      for (longint e = base + 12; e <= (kind == FULL_LONG ? base + 111 : x + 3); e++)
        add_arm(e, kind == FULL_STREAM || kind == FULL_LONG ? FULL_INDEX : LATE_INDEX);
      // the ARM fetched at x - 3 checks at x, beside the drop at the FIFO
      if (kind == BOTH_DROPS) begin
        walk_fifo();
        foreach (arm_fetches[j]) if (arm_fetches[j] == x - 3) arm_indices[j] = FULL_INDEX;
      end
    end
    play_arms(1);
    fork
      if (kind != FULL_LONG) clear_counter(ERR_FULL, b);
      if (kind != QUEUE_DROP) for (int t = 0; t < 3; t++) take_port(first_read + 8 * t);
    join
    wait_until_edge(base + FILL_LEAD + 40);
    settle(kind == FULL_LONG ? -1 : ERR_FULL, c);
    check_counts();
  endtask

  // One event at c + d: a crossbar clash on stream `unit`, a read stream that partition `unit`
  // drops as busy, an append beat dropped at its full buffer, a SYNC that drops a queued stream, or
  // an ARM whose start lies behind that of the ARM queued in the cycle before. That queued stream
  // starts only after the counts are read, so that a late ARM taken into the queue would show.
  task automatic place(place_t kind, int unit, int d);
    int         counter;
    int         offset;
    logic [7:0] index;
    longint     b;
    longint     c;
    longint     base;
    case (kind)
      PLACE_XBAR: begin
        counter = ERR_XBAR;
        offset = 33;
        index = 8'(40 + 2 * unit);
      end
      PLACE_BUSY: begin
        counter = ERR_BUSY + unit;
        offset = 28;
        index = 8'(50 + 2 * unit);
      end
      PLACE_OVF: begin
        counter = ERR_OVF + unit;
        offset = 37;
        index = 8'(60 + 2 * unit);
      end
      PLACE_FLUSH: begin
        counter = ERR_FLUSH;
        offset = 22;
        index = FLUSH_INDEX;
      end
      default: begin
        counter = ERR_LATE;
        offset = 16;
        index = PROBE_INDEX;
      end
    endcase
    b = axi_count + 30;
    c = 2 * b + 2;
    base = c + d - longint'(offset);
    plan_sync(base, CLEAR_SYNC);
    if (kind == PLACE_FLUSH) begin
      arm(index, base + 4);
      plan_sync(base + 20, CLEAR_SYNC);
    end else if (kind == PLACE_ORDER) begin
      arm(FLUSH_INDEX, base + 9);
      arm(index, base + 10);
    end else begin
      arm(index, base + 10);
      arm(index + 8'd1, base + (kind == PLACE_OVF ? 12 : 11));
      if (kind == PLACE_OVF) for (int m = 0; m < 8; m++) plan_beat(base + 26 + longint'(m), random_beat());
    end
    note(counter, base + longint'(offset));
    clear_counter(counter, b);
    wait_until_edge(base + 80);
    settle(counter, c);
    check_counts();
    if (kind == PLACE_ORDER) wait_until_edge(base + 240);
  endtask

  // the descriptors of every case, stored once
  task automatic clear_descriptors();
    for (int j = 0; j < 8; j++)
      commit(8'(10 + j), read_descriptor(0, 4'b0001, walk(16 + j, 0, 0), CLEAR_SYNC + FILL_LEAD + 32'(j)));
    commit(LATE_INDEX, read_descriptor(1, 4'b0010, walk(0, 0, 0), CLEAR_SYNC - 500));
    commit(FULL_INDEX, read_descriptor(2, 4'b0100, walk(0, 0, 0), CLEAR_SYNC + 1000));
    commit(PROBE_INDEX, read_descriptor(3, 4'b1000, walk(0, 0, 0), CLEAR_SYNC + 20));
    commit(FLUSH_INDEX, read_descriptor(0, 4'b0001, walk(0, 0, 0), CLEAR_SYNC + 200));
    for (int u = 0; u < 4; u++) begin
      // a clash on stream u in the second beat of the first stream
      commit(8'(40 + 2 * u), read_descriptor(2 * (u % 2), 4'(1 << u), walk(0, 1, 1), CLEAR_SYNC + 20));
      commit(8'(41 + 2 * u), read_descriptor(2 * (u % 2) + 1, 4'(1 << u), walk(0, 0, 0), CLEAR_SYNC + 21));
      commit(8'(50 + 2 * u), read_descriptor(u, 4'(1 << u), walk(0, 1, 3), CLEAR_SYNC + 20));
      commit(8'(51 + 2 * u), read_descriptor(u, 4'(1 << u), walk(8, 0, 0), CLEAR_SYNC + 21));
      // eight beats, each meeting a read of sub-bank 2, so that the eighth finds the buffer full
      commit(8'(60 + 2 * u), append_descriptor(u, walk(514, 4, 7), CLEAR_SYNC + 20));
      commit(8'(61 + 2 * u), read_descriptor(u, 4'(1 << u), walk(2, 4, 7), CLEAR_SYNC + 22));
    end
  endtask

  task automatic test_clear();
    int phases [10];

    power_on();
    clear_descriptors();
    for (int i = 0; i < 12; i++) clear_counts[i] = 0;
    check_counts();

    // unsynchronized
    for (int d = -2; d <= 2; d++) late_single(d);
    phases = '{-2, -1, 0, 1, 2, 9, 18, 19, 20, 21};
    foreach (phases[j]) late_burst(phases[j], 20);
    late_saturate();

    write_expect(SYNC_VALUE, CLEAR_SYNC);
    find_steal_lag();
    for (int d = -2; d <= 2; d++) full_run(QUEUE_DROP, d);
    // a read-back holds the fetch at a fixed clk edge parity, which halves the offsets
    if (steal_lag >= 0) begin
      for (int d = -2; d <= 2; d++)
        if ((d - steal_lag) % 2 == 0) begin
          full_run(FIFO_DROP, d);
          full_run(BOTH_DROPS, d);
        end
      for (int d = -3; d <= 2; d++) if ((d - steal_lag) % 2 == 0) full_run(FULL_STREAM, d);
    end

    for (int d = -2; d <= 2; d++) begin
      place(PLACE_FLUSH, 0, d);
      place(PLACE_ORDER, 0, d);
    end
    for (int unit = 0; unit < 4; unit++)
      for (int d = -2; d <= 2; d++) begin
        place(PLACE_XBAR, unit, d);
        place(PLACE_BUSY, unit, d);
        place(PLACE_OVF, unit, d);
      end

    if (steal_lag >= 0) full_run(FULL_LONG, steal_lag % 2);

    // each counter cleared alone while the others hold their counts
    for (int i = 0; i < 12; i++) if (clear_counts[i] == 0) fail($sformatf("ERR_COUNT[%0d] zero before the lone clears", i));
    for (int i = 0; i < 12; i++) begin
      longint b;
      b = axi_count + 4;
      clear_counter(i, b);
      settle(i, 2 * b + 2);
      check_counts();
    end
  endtask

  // IRQ_STATUS and the mask

  // Each change counts from the clk edge at which it takes effect: a mask write at axi_clk edge b
  // from 2b + 1 (axi_clk edge b + 1), an event registered at E from E + 1, a clear written at b from
  // c = 2b + 2.
  typedef struct {
    longint      from;
    int          counter;
    bit          nonzero;
    logic [11:0] mask;
  } status_change_t;

  status_change_t status_changes [$];
  bit             status_tracking = 0;
  int             status_reads = 0;
  int             irq_changes = 0;

  function automatic void change_mask(longint b, logic [11:0] mask);
    status_change_t change;
    change.from = 2 * b + 1;
    change.counter = -1;
    change.nonzero = 0;
    change.mask = mask;
    status_changes.push_back(change);
  endfunction

  function automatic void change_count(int i, longint from, bit nonzero);
    status_change_t change;
    change.from = from;
    change.counter = i;
    change.nonzero = nonzero;
    change.mask = '0;
    status_changes.push_back(change);
  endfunction

  // mask, counters and latest change as of an edge
  function automatic void status_state(longint mask_at, longint count_at, output logic [11:0] mask,
                                       output logic [11:0] nonzero, output longint latest);
    longint mask_from;
    longint count_from [12];
    mask = '0;
    nonzero = '0;
    latest = -1;
    mask_from = -1;
    for (int i = 0; i < 12; i++) count_from[i] = -1;
    foreach (status_changes[j]) begin
      status_change_t change;
      change = status_changes[j];
      if (change.counter < 0 && change.from <= mask_at && change.from >= mask_from) begin
        mask = change.mask;
        mask_from = change.from;
        if (change.from > latest) latest = change.from;
      end
      if (change.counter >= 0 && change.from <= count_at && change.from >= count_from[change.counter]) begin
        nonzero[change.counter] = change.nonzero;
        count_from[change.counter] = change.from;
        if (change.from > latest) latest = change.from;
      end
    end
  endfunction

  // The level that irq takes at axi_clk edge e lasts to clk edge 2e + 1, so it is due once that edge
  // lies past the latest change plus two axi_clk cycles.
  always @(negedge clk) begin
    if (axi_clk === 1'b1) begin
      logic [11:0] mask;
      logic [11:0] nonzero;
      longint      latest;
      status_state(2 * axi_count - 1, 2 * axi_count - 1, mask, nonzero, latest);
      irq_rule <= |(nonzero & ~mask);
      irq_rule_due <= status_tracking && 2 * axi_count > latest + 3;
    end
  end

  logic irq_before = 0;

  always @(posedge axi_clk) begin
    if (status_tracking && dut_irq !== irq_before) irq_changes++;
    irq_before <= dut_irq;
  end

  // read with the address handshake at r, against the rule
  task automatic status_read(logic [15:0] address, longint r);
    axi_request_t request;
    logic [11:0]  mask;
    logic [11:0]  nonzero;
    longint       latest;
    logic [31:0]  expected;
    if (r <= axi_count + 1) plan_faults++;
    request = request_of(address, '0);
    request.at_edge = r;
    queue_read(request);
    status_state(2 * r - 1, 2 * r, mask, nonzero, latest);
    expected = {20'd0, address == IRQ_MASK ? mask : nonzero & ~mask};
    if (last_ar_edge != r || last_rresp !== OKAY || last_rdata !== expected)
      fail($sformatf("%s read at axi_clk edge %0d (planned %0d) gave %h/%b, the rule gives %h (mask %h, nonzero %h)",
                     address == IRQ_MASK ? "IRQ_MASK" : "IRQ_STATUS", last_ar_edge, r, last_rdata, last_rresp,
                     expected, mask, nonzero));
    status_reads++;
  endtask

  // A mask write at b with IRQ_STATUS read at b + lag. Lag 0 still sees the old mask, lag 2 shares
  // its edge with the B handshake and lag 3 follows it. The bench issues reads four edges apart at
  // the least, one more than the slave needs, so the second read is at b + lag + 4.
  task automatic mask_step(logic [31:0] data, int lag);
    axi_request_t request;
    longint       b;
    b = axi_count + 3;
    request = request_of(IRQ_MASK, data);
    request.check = 1;
    request.at_edge = b;
    change_mask(b, data[11:0]);
    fork
      queue_write(request);
      begin
        status_read(IRQ_STATUS, b + lag);
        status_read(lag == 0 ? IRQ_STATUS : IRQ_MASK, b + lag + 4);
      end
    join
    if (last_write_edge != b) fail($sformatf("mask write taken at axi_clk edge %0d, planned for %0d", last_write_edge, b));
  endtask

  // An ARM of LATE_INDEX entering at e registers ERR_LATE at e + 6. The read at r sees the event for
  // lag 0 and 1.
  task automatic late_event(int lag);
    longint r;
    longint e;
    r = axi_count + 12;
    e = 2 * r - 2 + longint'(lag) - 6;
    arm(LATE_INDEX, e);
    change_count(ERR_LATE, e + 7, 1);
    if (clear_counts[ERR_LATE] < 65535) clear_counts[ERR_LATE]++;
    status_read(IRQ_STATUS, r);
    wait_until_edge(e + 16);
  endtask

  // ERR_LATE cleared around a read
  task automatic late_clear(int lag);
    longint b;
    b = axi_count + 3;
    change_count(ERR_LATE, 2 * b + 2, 0);
    clear_counts[ERR_LATE] = 0;
    fork
      clear_counter(ERR_LATE, b);
      begin
        status_read(IRQ_STATUS, b + lag);
        status_read(IRQ_STATUS, b + lag + 4);
      end
    join
    wait_edges(8);
  endtask

  task automatic test_irq_status();
    logic [31:0] fixed [7];
    logic [31:0] patterns [$];
    logic [31:0] previous;
    logic [31:0] scenarios [4];
    logic [11:0] nonzero;

    power_on();
    clear_descriptors();
    for (int i = 0; i < 12; i++) clear_counts[i] = 0;

    // one event each in six counters
    late_single(0);
    write_expect(SYNC_VALUE, CLEAR_SYNC);
    place(PLACE_OVF, 1, 0);
    place(PLACE_OVF, 3, 0);
    place(PLACE_BUSY, 2, 0);
    place(PLACE_FLUSH, 0, 0);
    place(PLACE_XBAR, 0, 0);
    wait_edges(40);
    for (int i = 0; i < 12; i++) nonzero[i] = clear_counts[i] != 0;
    if (nonzero != 12'hd4a) fail($sformatf("counters not zero after the events %h, expected d4a", nonzero));

    status_changes.delete();
    change_mask(0, '0);
    for (int i = 0; i < 12; i++) change_count(i, 0, nonzero[i]);
    status_tracking = 1;

    // none, all, reserved bits, alternating, the counting set and its complement, single bits
    fixed = '{32'h0000_0000, 32'h0000_0fff, 32'hffff_f000, 32'h0000_0555, 32'h0000_0aaa, 32'h0000_0d4a,
              32'h0000_02b5};
    foreach (fixed[j]) patterns.push_back(fixed[j]);
    for (int i = 0; i < 12; i++) patterns.push_back(32'(1 << i));
    for (int i = 0; i < 12; i++) patterns.push_back(32'h0000_0fff & ~32'(1 << i));
    patterns.push_back(32'h0000_0fff);
    patterns.push_back(32'h0000_0000);

    // each change and its way back, at every lag
    previous = '0;
    foreach (patterns[j]) begin
      for (int lag = 0; lag < 4; lag++) begin
        mask_step(previous, lag);
        mask_step(patterns[j], lag);
      end
      previous = patterns[j];
    end

    // ERR_LATE alone, beside ERR_FLUSH, masked, all masked
    scenarios = '{32'h0000_0eff, 32'h0000_0aff, 32'h0000_0100, 32'h0000_0fff};
    foreach (scenarios[k])
      for (int lag = 0; lag < 4; lag++) begin
        mask_step(scenarios[k], 1);
        late_clear(lag);
        late_event(lag);
      end
    mask_step('0, 3);
    check_counts();
    status_tracking = 0;
    $display("irq_status: %0d reads of IRQ_STATUS and IRQ_MASK, %0d changes of irq", status_reads, irq_changes);
    if (irq_changes < 20) fail($sformatf("irq changed only %0d times", irq_changes));
  endtask

  process random_process;

  initial begin
    names_t names;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors=%d", error_limit));
    random_process = process::self();
    random_process.srandom(seed);
    // one of the simulators leaves $urandom unseeded by srandom
    void'($urandom(seed));
    $display("test %s seed %0d period %0.4f ns", test_name, seed, period_ns);
    names = test_list(test_name);
    foreach (names[i]) begin
      case (names[i])
        "workload": test_workload();
        "collide": test_collide();
        "streams": test_streams();
        "starts": test_starts();
        "axi": test_axi();
        "reset_core": test_reset_core();
        "reset_axi": test_reset_axi();
        "reset_both": test_reset_both();
        "reset_sweep": test_reset_sweep();
        "reset_response": test_reset_response();
        "random": test_random();
        "clear": test_clear();
        "irq_status": test_irq_status();
        default: fail($sformatf("unknown test %s", names[i]));
      endcase
    end
    wait_edges(40);
    finish_bench();
  end

endmodule
