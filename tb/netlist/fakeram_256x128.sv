module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import kvsu_netlist_pkg::*;

  logic [127:0] memory [256];
  int           partition;
  int           subbank;
  bit           high;

  initial begin
    partition = index_after($sformatf("%m"), "u_bank");
    subbank = index_after($sformatf("%m"), "g_subbank[");
    high = contains($sformatf("%m"), "u_high");
    for (int row = 0; row < 256; row++) begin
      memory[row] = fill_word(partition, subbank, high, row);
    end
  end

  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      enabled_edges++;
    end
    if (ce_in === 1'b1) begin
      events.push_back('{$realtime, partition, subbank, high, we_in, int'(addr_in), we_in ? wd_in : memory[addr_in]});
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
