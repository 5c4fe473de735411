module kvsu_desc_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         axi_up,
  input  logic         commit_toggle,
  input  logic [7:0]   commit_index,
  input  logic [127:0] commit_data,
  input  logic         readback_toggle,
  input  logic [7:0]   readback_index,
  input  logic [1:0]   readback_word,
  output logic [31:0]  readback_data,
  input  logic         fetch_ready,
  input  logic [7:0]   fetch_index,
  output logic         fetch_pop,
  output logic [31:0]  read_start,
  output logic         desc_valid,
  output logic [31:0]  desc_start,
  output logic         desc_kind,
  output logic [1:0]   desc_partition,
  output logic [67:0]  desc_body
);

  logic        commit_seen;
  logic        readback_seen;
  logic        commit_pending;
  logic        readback_pending;
  logic        commit_take;
  logic        readback_take;
  logic        port_ce;
  logic        port_we;
  logic [7:0]  port_address;
  logic        port_fetch;
  logic        port_readback;
  logic        read_fetch;
  logic        read_readback;
  logic [63:0] read_low;
  logic [63:0] read_high;
  logic        desc_clk;

  // requests from the AXI slave
  // the toggles are followed in reset too, so that one cleared by the AXI reset never reads as a request
  always_ff @(posedge clk) begin
    commit_seen <= commit_toggle;
    readback_seen <= readback_toggle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      readback_pending <= 1'b0;
    end else begin
      commit_pending <= axi_up & (commit_toggle ^ commit_seen);
      readback_pending <= axi_up & ((readback_toggle ^ readback_seen) | (readback_pending & ~readback_take));
    end
  end

  // port owner: commit, then read-back, then the command FIFO
  assign commit_take = commit_pending & axi_up;
  assign readback_take = readback_pending & axi_up & ~commit_pending;
  assign fetch_pop = fetch_ready & ~commit_pending & ~readback_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ce <= 1'b0;
      port_we <= 1'b0;
      port_fetch <= 1'b0;
      port_readback <= 1'b0;
      read_fetch <= 1'b0;
      read_readback <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      port_ce <= commit_take | readback_take | fetch_pop;
      port_we <= commit_take;
      port_fetch <= fetch_pop;
      port_readback <= readback_take;
      read_fetch <= port_fetch;
      read_readback <= port_readback;
      desc_valid <= read_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_take) begin
      port_address <= commit_index;
    end else if (readback_take) begin
      port_address <= readback_index;
    end else begin
      port_address <= fetch_index;
    end
  end

  // descriptor macros
  // write data comes straight from the AXI staging registers, which hold still until the commit is answered
  kvsu_sram_256x64 u_desc_sram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (port_ce),
    .we      (port_we),
    .addr    (port_address),
    .wdata   (commit_data[63:0]),
    .rdata   (read_low)
  );

  kvsu_sram_256x64 u_desc_sram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (port_ce),
    .we      (port_we),
    .addr    (port_address),
    .wdata   (commit_data[127:64]),
    .rdata   (read_high)
  );

  assign read_start = read_high[63:32];

  // fetched descriptor, without the reserved bits
  kvsu_clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (read_fetch),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_start <= read_high[63:32];
    desc_kind <= read_high[6];
    desc_partition <= read_high[5:4];
    desc_body <= {read_high[3:0], read_low};
  end

  // read-back word, held for the AXI slave
  always_ff @(posedge clk) begin
    if (read_readback) begin
      case (readback_word)
        2'd0: readback_data <= read_low[31:0];
        2'd1: readback_data <= read_low[63:32];
        2'd2: readback_data <= read_high[31:0];
        default: readback_data <= read_high[63:32];
      endcase
    end
  end

endmodule
