module kvsu (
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

  logic              core_rst_n;
  logic [3:0]        bank_rst_n;
  logic              core_up;
  logic              core_ready;
  logic              axi_up;
  logic              axi_logic_rst_n;
  logic              axi_response_rst_n;

  logic              beat_valid;
  logic [255:0]      beat_data;
  logic              command_valid;
  logic [3:0]        command_opcode;
  logic [7:0]        command_operand;

  logic              dispatch_valid;
  logic              dispatch_kind;
  logic [1:0]        dispatch_partition;
  logic [67:0]       dispatch_body;

  logic [3:0]        app_valid_bank;
  logic [3:0][255:0] app_data_bank;
  logic [3:0]        rdesc_valid;
  logic [3:0][67:0]  rdesc_data;
  logic [3:0]        adesc_valid;
  logic [3:0][63:0]  adesc_data;
  logic [3:0][3:0]   rd_valid;
  logic [3:0][255:0] rd_data;
  logic [3:0]        err_overflow;
  logic [3:0]        err_busy;

  logic [3:0][3:0]   station_valid;
  logic [3:0][255:0] station_data;
  logic [3:0]        stream_valid;
  logic [3:0][255:0] stream_data;
  logic [3:0]        east_valid;
  logic [3:0][255:0] east_data;
  logic              collision;

  logic              late;
  logic              fifo_full;
  logic              queue_full;
  logic              flushed;
  logic [11:0]       error_clear;
  logic [11:0][15:0] error_count;
  logic [11:0]       error_nonzero;

  logic [127:0]      desc_stage;
  logic [31:0]       sync_value;
  logic              commit_toggle;
  logic [7:0]        commit_index;
  logic              readback_toggle;
  logic [7:0]        readback_index;
  logic [1:0]        readback_word;
  logic [31:0]       readback_data;

  kvsu_reset_ctrl u_reset (
    .clk                (clk),
    .axi_clk            (axi_clk),
    .rst_n              (rst_n),
    .axi_rst_n          (axi_rst_n),
    .core_rst_n         (core_rst_n),
    .bank_rst_n         (bank_rst_n),
    .core_up            (core_up),
    .core_ready         (core_ready),
    .axi_up             (axi_up),
    .axi_logic_rst_n    (axi_logic_rst_n),
    .axi_response_rst_n (axi_response_rst_n)
  );

  kvsu_west_port u_west (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .app_valid       (app_valid),
    .app_data        (app_data),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .command_valid   (command_valid),
    .command_opcode  (command_opcode),
    .command_operand (command_operand)
  );

  kvsu_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .command_valid      (command_valid),
    .command_opcode     (command_opcode),
    .command_operand    (command_operand),
    .sync_value         (sync_value),
    .axi_up             (axi_up),
    .commit_toggle      (commit_toggle),
    .commit_index       (commit_index),
    .commit_data        (desc_stage),
    .readback_toggle    (readback_toggle),
    .readback_index     (readback_index),
    .readback_word      (readback_word),
    .readback_data      (readback_data),
    .dispatch_valid     (dispatch_valid),
    .dispatch_kind      (dispatch_kind),
    .dispatch_partition (dispatch_partition),
    .dispatch_body      (dispatch_body),
    .late               (late),
    .fifo_full          (fifo_full),
    .queue_full         (queue_full),
    .flushed            (flushed)
  );

  // spine stations, one set beside each partition
  for (genvar p = 0; p < 4; p++) begin : g_station
    kvsu_append_station u_append (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .beat_valid (beat_valid),
      .beat_data  (beat_data),
      .app_valid  (app_valid_bank[p]),
      .app_data   (app_data_bank[p])
    );

    kvsu_desc_station u_desc (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .load        (dispatch_valid & (dispatch_partition == 2'(p))),
      .kind        (dispatch_kind),
      .descriptor  (dispatch_body),
      .rdesc_valid (rdesc_valid[p]),
      .rdesc_data  (rdesc_data[p]),
      .adesc_valid (adesc_valid[p]),
      .adesc_data  (adesc_data[p])
    );

    kvsu_read_station u_read (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .rd_valid   (rd_valid[p]),
      .rd_data    (rd_data[p]),
      .beat_valid (station_valid[p]),
      .beat_data  (station_data[p])
    );
  end

  // bank partitions
  kvsu_bank u_bank0 (
    .clk          (clk),
    .rst_n        (bank_rst_n[0]),
    .app_valid    (app_valid_bank[0]),
    .app_data     (app_data_bank[0]),
    .rdesc_valid  (rdesc_valid[0]),
    .rdesc_data   (rdesc_data[0]),
    .adesc_valid  (adesc_valid[0]),
    .adesc_data   (adesc_data[0]),
    .rd_valid     (rd_valid[0]),
    .rd_data      (rd_data[0]),
    .err_overflow (err_overflow[0]),
    .err_busy     (err_busy[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0])
  );

  kvsu_bank u_bank1 (
    .clk          (clk),
    .rst_n        (bank_rst_n[1]),
    .app_valid    (app_valid_bank[1]),
    .app_data     (app_data_bank[1]),
    .rdesc_valid  (rdesc_valid[1]),
    .rdesc_data   (rdesc_data[1]),
    .adesc_valid  (adesc_valid[1]),
    .adesc_data   (adesc_data[1]),
    .rd_valid     (rd_valid[1]),
    .rd_data      (rd_data[1]),
    .err_overflow (err_overflow[1]),
    .err_busy     (err_busy[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8])
  );

  kvsu_bank u_bank2 (
    .clk          (clk),
    .rst_n        (bank_rst_n[2]),
    .app_valid    (app_valid_bank[2]),
    .app_data     (app_data_bank[2]),
    .rdesc_valid  (rdesc_valid[2]),
    .rdesc_data   (rdesc_data[2]),
    .adesc_valid  (adesc_valid[2]),
    .adesc_data   (adesc_data[2]),
    .rd_valid     (rd_valid[2]),
    .rd_data      (rd_data[2]),
    .err_overflow (err_overflow[2]),
    .err_busy     (err_busy[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  kvsu_bank u_bank3 (
    .clk          (clk),
    .rst_n        (bank_rst_n[3]),
    .app_valid    (app_valid_bank[3]),
    .app_data     (app_data_bank[3]),
    .rdesc_valid  (rdesc_valid[3]),
    .rdesc_data   (rdesc_data[3]),
    .adesc_valid  (adesc_valid[3]),
    .adesc_data   (adesc_data[3]),
    .rd_valid     (rd_valid[3]),
    .rd_data      (rd_data[3]),
    .err_overflow (err_overflow[3]),
    .err_busy     (err_busy[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[39:32] = '0;

  kvsu_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .beat_valid   (station_valid),
    .beat_data    (station_data),
    .stream_valid (stream_valid),
    .stream_data  (stream_data),
    .collision    (collision)
  );

  kvsu_east_port u_east (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .stream_valid (stream_valid),
    .stream_data  (stream_data),
    .east_valid   (east_valid),
    .east_data    (east_data)
  );

  assign st_key0_valid = east_valid[0];
  assign st_key0_data = east_data[0];
  assign st_val0_valid = east_valid[1];
  assign st_val0_data = east_data[1];
  assign st_key1_valid = east_valid[2];
  assign st_key1_data = east_data[2];
  assign st_val1_valid = east_valid[3];
  assign st_val1_data = east_data[3];

  kvsu_error_counters u_errors (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .overflow   (err_overflow),
    .busy       (err_busy),
    .late       (late),
    .fifo_full  (fifo_full),
    .queue_full (queue_full),
    .flushed    (flushed),
    .collision  (collision),
    .clear      (error_clear),
    .count      (error_count),
    .nonzero    (error_nonzero)
  );

  // protection and byte strobes are not used, as every write writes the whole word
  kvsu_axi_slave u_axi (
    .axi_clk         (axi_clk),
    .rst_n           (axi_logic_rst_n),
    .response_rst_n  (axi_response_rst_n),
    .scan_en         (scan_en),
    .core_up         (core_up),
    .core_ready      (core_ready),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .irq             (irq),
    .error_count     (error_count),
    .error_nonzero   (error_nonzero),
    .readback_data   (readback_data),
    .desc_stage      (desc_stage),
    .sync_value      (sync_value),
    .commit_toggle   (commit_toggle),
    .commit_index    (commit_index),
    .readback_toggle (readback_toggle),
    .readback_index  (readback_index),
    .readback_word   (readback_word),
    .error_clear     (error_clear)
  );

endmodule
