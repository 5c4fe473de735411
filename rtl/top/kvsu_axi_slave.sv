module kvsu_axi_slave (
  input  logic              axi_clk,
  input  logic              rst_n,
  input  logic              response_rst_n,
  input  logic              scan_en,
  input  logic              core_up,
  input  logic              core_ready,
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [15:0]       s_axi_awaddr,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  input  logic [31:0]       s_axi_wdata,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  output logic [1:0]        s_axi_bresp,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  input  logic [15:0]       s_axi_araddr,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,
  output logic              irq,
  input  logic [11:0][15:0] error_count,
  input  logic [11:0]       error_nonzero,
  input  logic [31:0]       readback_data,
  output logic [127:0]      desc_stage,
  output logic [31:0]       sync_value,
  output logic              commit_toggle,
  output logic [7:0]        commit_index,
  output logic              readback_toggle,
  output logic [7:0]        readback_index,
  output logic [1:0]        readback_word,
  output logic [11:0]       error_clear
);

  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [13:0] WORD_COMMIT = 14'h0004;
  localparam logic [13:0] WORD_SYNC_VALUE = 14'h0005;
  localparam logic [13:0] WORD_IRQ_MASK = 14'h0006;
  localparam logic [13:0] WORD_IRQ_STATUS = 14'h0007;

  logic [11:0] irq_mask;

  logic        aw_handshake;
  logic        w_handshake;
  logic        b_handshake;
  logic        aw_held;
  logic        w_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic [13:0] write_address;
  logic [31:0] write_data;
  logic        write_issue;
  logic        write_issued;
  logic        write_fault;
  logic        write_fault_now;
  logic [1:0]  commit_wait;
  logic        write_stage_hit;
  logic        write_commit_hit;
  logic        write_counter_hit;
  logic        write_mapped;
  logic        write_allowed;
  logic [3:0]  stage_write;

  logic        ar_handshake;
  logic        r_handshake;
  logic        read_held;
  logic        read_held_next;
  logic [13:0] read_address;
  logic        read_issue;
  logic        read_fault;
  logic        read_fault_now;
  logic [2:0]  readback_wait;
  logic        read_stage_hit;
  logic        read_commit_hit;
  logic        read_sync_hit;
  logic        read_mask_hit;
  logic        read_status_hit;
  logic        read_counter_hit;
  logic        read_readback_hit;
  logic        read_mapped;
  logic        read_allowed;
  logic [31:0] register_value;

  // write address and data
  assign aw_handshake = s_axi_awvalid & s_axi_awready;
  assign w_handshake = s_axi_wvalid & s_axi_wready;
  assign b_handshake = s_axi_bvalid & s_axi_bready;
  assign aw_held_next = (aw_held | aw_handshake) & ~b_handshake;
  assign w_held_next = (w_held | w_handshake) & ~b_handshake;

  always_ff @(posedge axi_clk) begin
    if (aw_handshake) begin
      write_address <= s_axi_awaddr[15:2];
    end
    if (w_handshake) begin
      write_data <= s_axi_wdata;
    end
  end

  // write decode, on word addresses
  assign write_stage_hit = write_address[13:2] == '0;
  assign write_commit_hit = write_address == WORD_COMMIT;
  assign write_counter_hit = (write_address[13:4] == 10'd1) & (write_address[3:0] < 4'd12);
  assign write_mapped = write_stage_hit | write_commit_hit | write_counter_hit
                      | (write_address == WORD_SYNC_VALUE)
                      | (write_address == WORD_IRQ_MASK)
                      | (write_address == WORD_IRQ_STATUS)
                      | (write_address[13:10] == 4'd1);

  // a core reset seen at any edge of an access fails the parts of it that reach the clk domain
  assign write_issue = aw_held & w_held & ~write_issued;
  assign write_fault_now = write_fault | ~core_up;
  assign write_allowed = write_mapped & ~(write_counter_hit & write_fault_now);

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      write_issued <= 1'b0;
      write_fault <= 1'b0;
      commit_wait <= '0;
      commit_toggle <= 1'b0;
      error_clear <= '0;
      s_axi_bresp <= OKAY;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axi_awready <= core_ready & ~aw_held_next;
      s_axi_wready <= core_ready & ~w_held_next;
      write_issued <= (write_issued | write_issue) & ~b_handshake;
      write_fault <= (aw_held_next | w_held_next) & write_fault_now;
      commit_wait <= {commit_wait[0], write_issue & write_commit_hit};

      if (write_issue & write_commit_hit & ~write_fault_now) begin
        commit_toggle <= ~commit_toggle;
      end

      // a clear lasts one axi_clk cycle, which is two clk edges
      for (int i = 0; i < 12; i++) begin
        error_clear[i] <= write_issue & write_allowed & write_counter_hit & (write_address[3:0] == 4'(i));
      end

      if (write_issue & ~write_commit_hit) begin
        s_axi_bresp <= write_allowed ? OKAY : SLVERR;
      end else if (commit_wait[1]) begin
        s_axi_bresp <= write_fault_now ? SLVERR : OKAY;
      end
    end
  end

  // write response valid, low from the first edge of an AXI reset
  always_ff @(posedge axi_clk) begin
    if (!response_rst_n || !rst_n) begin
      s_axi_bvalid <= 1'b0;
    end else if (b_handshake) begin
      s_axi_bvalid <= 1'b0;
    end else if ((write_issue & ~write_commit_hit) | commit_wait[1]) begin
      s_axi_bvalid <= 1'b1;
    end
  end

  // registers written from AXI
  assign commit_index = write_data[7:0];

  for (genvar w = 0; w < 4; w++) begin : g_stage
    logic        stage_clk;
    logic [31:0] word;

    assign stage_write[w] = write_issue & write_stage_hit & (write_address[1:0] == 2'(w));

    kvsu_clock_gate u_stage_gate (
      .clk       (axi_clk),
      .enable    (stage_write[w] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= write_data;
      end
    end

    assign desc_stage[32 * w +: 32] = word;
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      sync_value <= '0;
      irq_mask <= '0;
    end else if (write_issue) begin
      if (write_address == WORD_SYNC_VALUE) begin
        sync_value <= write_data;
      end
      if (write_address == WORD_IRQ_MASK) begin
        irq_mask <= write_data[11:0];
      end
    end
  end

  // read address
  assign ar_handshake = s_axi_arvalid & s_axi_arready;
  assign r_handshake = s_axi_rvalid & s_axi_rready;
  assign read_held_next = (read_held | ar_handshake) & ~r_handshake;

  always_ff @(posedge axi_clk) begin
    if (ar_handshake) begin
      read_address <= s_axi_araddr[15:2];
    end
  end

  assign readback_index = read_address[9:2];
  assign readback_word = read_address[1:0];

  // read decode
  assign read_stage_hit = read_address[13:2] == '0;
  assign read_commit_hit = read_address == WORD_COMMIT;
  assign read_sync_hit = read_address == WORD_SYNC_VALUE;
  assign read_mask_hit = read_address == WORD_IRQ_MASK;
  assign read_status_hit = read_address == WORD_IRQ_STATUS;
  assign read_counter_hit = (read_address[13:4] == 10'd1) & (read_address[3:0] < 4'd12);
  assign read_readback_hit = read_address[13:10] == 4'd1;
  assign read_mapped = read_stage_hit | read_commit_hit | read_sync_hit | read_mask_hit
                     | read_status_hit | read_counter_hit | read_readback_hit;
  assign read_fault_now = read_fault | ~core_up;
  assign read_allowed = read_mapped & ~((read_status_hit | read_counter_hit) & read_fault_now);

  always_comb begin
    register_value = '0;
    if (read_stage_hit) begin
      register_value = desc_stage[32 * read_address[1:0] +: 32];
    end else if (read_sync_hit) begin
      register_value = sync_value;
    end else if (read_mask_hit) begin
      register_value[11:0] = irq_mask;
    end else if (read_status_hit) begin
      register_value[11:0] = error_nonzero & ~irq_mask;
    end else if (read_counter_hit) begin
      for (int i = 0; i < 12; i++) begin
        if (read_address[3:0] == 4'(i)) begin
          register_value[15:0] = error_count[i];
        end
      end
    end
  end

  // read response, a register at r + 1 and a stored descriptor word at r + 4
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      read_held <= 1'b0;
      s_axi_arready <= 1'b0;
      read_issue <= 1'b0;
      read_fault <= 1'b0;
      readback_wait <= '0;
      readback_toggle <= 1'b0;
      s_axi_rresp <= OKAY;
    end else begin
      read_held <= read_held_next;
      s_axi_arready <= core_ready & ~read_held_next;
      read_issue <= ar_handshake;
      read_fault <= read_held_next & read_fault_now;
      readback_wait <= {readback_wait[1:0], read_issue & read_readback_hit};

      if (read_issue & read_readback_hit & ~read_fault_now) begin
        readback_toggle <= ~readback_toggle;
      end

      if (read_issue & ~read_readback_hit) begin
        s_axi_rresp <= read_allowed ? OKAY : SLVERR;
      end else if (readback_wait[2]) begin
        s_axi_rresp <= read_fault_now ? SLVERR : OKAY;
      end
    end
  end

  // read response valid, low from the first edge of an AXI reset
  always_ff @(posedge axi_clk) begin
    if (!response_rst_n || !rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else if (r_handshake) begin
      s_axi_rvalid <= 1'b0;
    end else if ((read_issue & ~read_readback_hit) | readback_wait[2]) begin
      s_axi_rvalid <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_issue & ~read_readback_hit) begin
      s_axi_rdata <= read_allowed ? register_value : '0;
    end else if (readback_wait[2]) begin
      s_axi_rdata <= read_fault_now ? '0 : readback_data;
    end
  end

  // interrupt
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(error_nonzero & ~irq_mask);
    end
  end

endmodule
