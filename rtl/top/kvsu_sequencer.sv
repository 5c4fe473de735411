module kvsu_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         command_valid,
  input  logic [3:0]   command_opcode,
  input  logic [7:0]   command_operand,
  input  logic [31:0]  sync_value,
  input  logic         axi_up,
  input  logic         commit_toggle,
  input  logic [7:0]   commit_index,
  input  logic [127:0] commit_data,
  input  logic         readback_toggle,
  input  logic [7:0]   readback_index,
  input  logic [1:0]   readback_word,
  output logic [31:0]  readback_data,
  output logic         dispatch_valid,
  output logic         dispatch_kind,
  output logic [1:0]   dispatch_partition,
  output logic [67:0]  dispatch_body,
  output logic         late,
  output logic         fifo_full,
  output logic         queue_full,
  output logic         flushed
);

  localparam logic [3:0] OPCODE_ARM = 4'd1;
  localparam logic [3:0] OPCODE_SYNC = 4'd2;

  logic        sync_load;
  logic        arm_request;
  logic [7:0]  arm_index;
  logic        synchronized;
  logic [31:0] counter;
  logic [31:0] counter_next;
  logic [31:0] counter_ahead;
  logic [31:0] read_start;
  logic        fetch_ready;
  logic [7:0]  fetch_index;
  logic        fetch_pop;
  logic        desc_valid;
  logic [31:0] desc_start;
  logic        desc_kind;
  logic [1:0]  desc_partition;
  logic [67:0] desc_body;

  // command decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_load <= 1'b0;
      arm_request <= 1'b0;
    end else begin
      sync_load <= command_valid & (command_opcode == OPCODE_SYNC);
      arm_request <= command_valid & (command_opcode == OPCODE_ARM);
    end
  end

  always_ff @(posedge clk) begin
    arm_index <= command_operand;
  end

  // cycle counter
  assign counter_next = counter + 32'd1;
  assign counter_ahead = sync_load ? sync_value : counter_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synchronized <= 1'b0;
      counter <= '0;
    end else if (sync_load) begin
      synchronized <= 1'b1;
      counter <= sync_value;
    end else if (synchronized) begin
      counter <= counter_next;
    end
  end

  kvsu_command_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (arm_request),
    .push_index (arm_index),
    .pop        (fetch_pop),
    .not_empty  (fetch_ready),
    .head_index (fetch_index),
    .dropped    (fifo_full)
  );

  kvsu_desc_port u_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .axi_up          (axi_up),
    .commit_toggle   (commit_toggle),
    .commit_index    (commit_index),
    .commit_data     (commit_data),
    .readback_toggle (readback_toggle),
    .readback_index  (readback_index),
    .readback_word   (readback_word),
    .readback_data   (readback_data),
    .fetch_ready     (fetch_ready),
    .fetch_index     (fetch_index),
    .fetch_pop       (fetch_pop),
    .read_start      (read_start),
    .desc_valid      (desc_valid),
    .desc_start      (desc_start),
    .desc_kind       (desc_kind),
    .desc_partition  (desc_partition),
    .desc_body       (desc_body)
  );

  kvsu_desc_queue u_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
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
    .full               (queue_full),
    .flushed            (flushed)
  );

endmodule
