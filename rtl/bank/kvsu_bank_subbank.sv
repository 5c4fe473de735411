module kvsu_bank_subbank (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         read_valid,
  input  logic [7:0]   read_row,
  input  logic         write_valid,
  input  logic [7:0]   write_row,
  input  logic [255:0] write_data,
  output logic         read_pending,
  output logic [255:0] read_data
);

  logic         enable;
  logic         write_enable;
  logic [7:0]   row;
  logic [255:0] data_in;
  logic [255:0] data_out;
  logic         write_clk;
  logic         read_clk;

  // macro input registers, edge s-1 for a read and t+3 for a direct write
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      enable <= read_valid | write_valid;
      write_enable <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    row <= read_valid ? read_row : write_row;
  end

  kvsu_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    data_in <= write_data;
  end

  // macros
  kvsu_sram_256x128 u_low (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (enable),
    .we      (write_enable),
    .addr    (row),
    .wdata   (data_in[127:0]),
    .rdata   (data_out[127:0])
  );

  kvsu_sram_256x128 u_high (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (enable),
    .we      (write_enable),
    .addr    (row),
    .wdata   (data_in[255:128]),
    .rdata   (data_out[255:128])
  );

  // read data register, loaded only in the cycle after a read because the macro output is undefined otherwise
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= enable & ~write_enable;
    end
  end

  kvsu_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= data_out;
  end

endmodule
