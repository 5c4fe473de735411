`timescale 1ns/100fs

module kvsu_latency_tb;

  import kvsu_netlist_pkg::*;

  localparam realtime HALF = 0.4445;
  localparam realtime PERIOD = 2 * HALF;
  localparam int SYNC_AT = 1000;
  localparam int FIRST_START = 1040;
  localparam int GROUP = 20;
  localparam int LEAD = 12;
  localparam int BEATS = 4;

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
  logic         s_axi_wvalid = 0;
  logic [31:0]  s_axi_wdata = '0;
  logic         s_axi_bready = 0;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic [39:0]  scan_out;
  logic [3:0]        east_valid;
  logic [3:0][255:0] east_data;

  int errors = 0;
  int sync_edge = -1;

  // east beats by the counter value of the edge that loaded the port register
  typedef struct {
    int           stream;
    int           loaded;
    logic [255:0] data;
  } east_beat_t;
  east_beat_t east_beats[$];

  // clk rises at HALF + n * PERIOD; axi_clk rises with every other one
  always #HALF clk = ~clk;

  initial begin
    #HALF;
    forever begin
      axi_clk = ~axi_clk;
      #PERIOD;
    end
  end

  function automatic int edge_of(realtime when);
    return $rtoi((when - HALF) / PERIOD + 0.5);
  endfunction

  // the counter value that an edge carries once SYNC has loaded it
  function automatic int counter_of(int edge_number);
    return SYNC_AT + edge_number - (sync_edge + 2);
  endfunction

  function automatic int edge_for(int counter);
    return counter - SYNC_AT + sync_edge + 2;
  endfunction

  kvsu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .app_valid     (app_valid),
    .app_data      (app_data),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .st_key0_valid (east_valid[0]),
    .st_key0_data  (east_data[0]),
    .st_val0_valid (east_valid[1]),
    .st_val0_data  (east_data[1]),
    .st_key1_valid (east_valid[2]),
    .st_key1_data  (east_data[2]),
    .st_val1_valid (east_valid[3]),
    .st_val1_data  (east_data[3]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'b000),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hf),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (16'h0000),
    .s_axi_arprot  (3'b000),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (40'h0),
    .scan_out      (scan_out)
  );

  // outputs are read mid-cycle, where every register has settled
  always @(negedge clk) begin
    if (sync_edge >= 0) begin
      for (int stream = 0; stream < 4; stream++) begin
        if (east_valid[stream] === 1'b1) begin
          east_beats.push_back('{stream, counter_of(edge_of($realtime - HALF)), east_data[stream]});
        end
      end
    end
  end

  // to the falling clk edge before the next axi_clk edge
  task automatic axi_step();
    do begin
      @(negedge clk);
    end while (axi_clk !== 1'b0);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    bit address_open = 1;
    bit data_open = 1;
    bit response = 0;
    int waited = 0;
    axi_step();
    s_axi_awvalid = 1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1;
    s_axi_wdata = data;
    while (address_open || data_open) begin
      bit address_taken = address_open && s_axi_awready === 1'b1;
      bit data_taken = data_open && s_axi_wready === 1'b1;
      axi_step();
      if (address_taken) begin
        address_open = 0;
        s_axi_awvalid = 0;
      end
      if (data_taken) begin
        data_open = 0;
        s_axi_wvalid = 0;
      end
      if (++waited > 100) begin
        $error("no write handshake for address %h", address);
        return;
      end
    end
    s_axi_bready = 1;
    while (!response) begin
      response = s_axi_bvalid === 1'b1;
      if (response && s_axi_bresp !== 2'b00) begin
        $error("write of %h to %h answered %b", data, address, s_axi_bresp);
        errors++;
      end
      axi_step();
      if (++waited > 200) begin
        $error("no write response for address %h", address);
        return;
      end
    end
    s_axi_bready = 0;
  endtask

  function automatic logic [127:0] descriptor(int base, int stride0, int count0, int mask, int partition, bit kind,
                                              int start);
    logic [127:0] value = '0;
    value[9:0] = 10'(base);
    value[19:10] = 10'(stride0);
    value[27:20] = 8'(count0);
    value[67:64] = 4'(mask);
    value[69:68] = 2'(partition);
    value[70] = kind;
    value[127:96] = 32'(start);
    return value;
  endfunction

  task automatic commit(int index, logic [127:0] value);
    for (int word = 0; word < 4; word++) begin
      axi_write(16'(4 * word), value[32 * word +: 32]);
    end
    axi_write(16'h0010, 32'(index));
  endtask

  task automatic command(logic [15:0] value);
    cmd_valid = 1;
    cmd_data = value;
    @(negedge clk);
    cmd_valid = 0;
    cmd_data = '0;
  endtask

  // to the falling edge before the edge that carries a counter value
  task automatic before_counter(int counter);
    while (edge_of($realtime + HALF) < edge_for(counter)) begin
      @(negedge clk);
    end
  endtask

  // one read stream, then one append and a read of it, for each partition and sub-bank
  typedef struct {
    int partition;
    int subbank;
    int index;
    int start;
    int base;
    int beats;
    int mask;
    bit append;
  } stream_t;
  stream_t streams[$];

  function automatic logic [255:0] append_beat(int partition, int subbank);
    return {8{8'hc3, 8'(partition), 8'(subbank), 8'h7e}};
  endfunction

  initial begin
    int group;

    // both resets at their minimum length
    repeat (16) @(negedge clk);
    rst_n = 1;
    axi_rst_n = 1;
    repeat (16) @(negedge clk);

    // the append stream's beat enters at start + 12 and the read that follows it one cycle later is
    // scheduled at start + 17, the first cycle at which the beat must be visible
    group = 0;
    for (int partition = 0; partition < 4; partition++) begin
      for (int subbank = 0; subbank < 4; subbank++) begin
        automatic int start = FIRST_START + GROUP * group;
        automatic int row = 16 * partition + 4 * subbank;
        automatic int append_row = 128 + row;
        automatic int mask = 1 << ((partition + subbank) % 4);
        streams.push_back('{partition, subbank, 3 * group, start, 4 * row + subbank, BEATS, mask, 0});
        streams.push_back('{partition, subbank, 3 * group + 1, start + 10, 4 * append_row + subbank, 1, 0, 1});
        streams.push_back('{partition, subbank, 3 * group + 2, start + 11, 4 * append_row + subbank, 1, mask, 0});
        group++;
      end
    end
    foreach (streams[number]) begin
      commit(streams[number].index, descriptor(streams[number].base, 4, streams[number].beats - 1,
                                               streams[number].mask, streams[number].partition,
                                               streams[number].append, streams[number].start));
    end
    axi_write(16'h0014, 32'(SYNC_AT));

    @(negedge clk);
    sync_edge = edge_of($realtime + HALF);
    command(16'h2000);

    // arm each stream ahead of its start; append beats enter at start + 2
    fork
      foreach (streams[number]) begin
        before_counter(streams[number].start - LEAD);
        command({4'h1, 4'h0, 8'(streams[number].index)});
      end
      foreach (streams[number]) begin
        if (streams[number].append) begin
          before_counter(streams[number].start + 2);
          app_valid = 1;
          app_data = append_beat(streams[number].partition, streams[number].subbank);
          @(negedge clk);
          app_valid = 0;
          app_data = '0;
        end
      end
    join
    before_counter(streams[$].start + 40);

    report();
    if (errors != 0) begin
      $error("FAIL %0d faults in the latency run", errors);
    end else begin
      $display("PASS latency run");
    end
    $finish;
  end

  // measurements, one line a beat, for the report script
  task automatic report();
    foreach (streams[number]) begin
      stream_t stream = streams[number];
      for (int beat = 0; beat < stream.beats; beat++) begin
        int row = (stream.base >> 2) + beat;
        int sampled = -1;
        int other_half = -1;
        int loaded = -1;
        logic [255:0] expected;
        bit write = stream.append;
        int entered = stream.start + 2;
        foreach (events[item]) begin
          macro_event_t event_item = events[item];
          if (event_item.partition == stream.partition && event_item.subbank == stream.subbank &&
              event_item.row == row && event_item.write == write &&
              counter_of(edge_of(event_item.when)) >= stream.start) begin
            if (!event_item.high && sampled < 0) begin
              sampled = counter_of(edge_of(event_item.when));
            end
            if (event_item.high && other_half < 0) begin
              other_half = counter_of(edge_of(event_item.when));
            end
          end
        end
        if (sampled != other_half) begin
          $display("FAULT partition %0d sub-bank %0d row %0d: the macro halves act at %0d and %0d",
                   stream.partition, stream.subbank, row, sampled, other_half);
          errors++;
        end
        if (stream.append) begin
          $display("APPEND partition=%0d subbank=%0d entered=%0d written=%0d", stream.partition, stream.subbank,
                   entered, sampled);
          continue;
        end
        if (number > 0 && streams[number - 1].append) begin
          expected = append_beat(stream.partition, stream.subbank);
        end else begin
          expected = {fill_word(stream.partition, stream.subbank, 1, row), fill_word(stream.partition, stream.subbank, 0, row)};
        end
        foreach (east_beats[item]) begin
          if (loaded < 0 && east_beats[item].data === expected && east_beats[item].loaded > sampled &&
              stream.mask[east_beats[item].stream]) begin
            loaded = east_beats[item].loaded;
          end
        end
        $display("READ partition=%0d subbank=%0d beat=%0d start=%0d sampled=%0d east=%0d%0s", stream.partition,
                 stream.subbank, beat, stream.start, sampled, loaded,
                 number > 0 && streams[number - 1].append ? " appended=1" : "");
      end
    end
  endtask

  initial begin
    #100us;
    $error("FAIL the latency run did not finish");
    $finish;
  end

endmodule
