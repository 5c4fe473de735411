module kvsu_bank_append_buffer #(
  parameter int DEPTH = 6
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              beat_valid,
  input  logic [9:0]        beat_address,
  input  logic [255:0]      beat_data,
  input  logic              read_valid,
  input  logic [1:0]        read_sub_bank,
  output logic [3:0]        write_valid,
  output logic [3:0][7:0]   write_row,
  output logic [3:0][255:0] write_data,
  output logic              overflow
);

  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  function automatic int pair_index(input int first, input int second);
    return first * (2 * DEPTH - first - 1) / 2 + second - first - 1;
  endfunction

  logic [DEPTH-1:0] entry_valid;
  logic [9:0]       entry_address [DEPTH];
  logic [255:0]     entry_data [DEPTH];
  logic [PAIRS-1:0] entry_order;
  logic [DEPTH-1:0] older [DEPTH];

  logic [3:0]       read_hit;
  logic [3:0]       beat_hit;
  logic [3:0]       pending;
  logic [3:0]       retire;
  logic             collide;
  logic             direct;
  logic             full;
  logic             store;
  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] head_next;
  logic [DEPTH-1:0] keep;
  logic [DEPTH-1:0] select [4];
  logic [DEPTH-1:0] retire_entry;
  logic [DEPTH-1:0] cancel;
  logic [DEPTH-1:0] store_entry;

  // read and beat by sub-bank
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      read_hit[j] = read_valid & (read_sub_bank == j[1:0]);
      beat_hit[j] = beat_valid & (beat_address[1:0] == j[1:0]);
    end
  end

  assign collide = |(read_hit & beat_hit);
  assign direct = beat_valid & ~collide;
  assign full = &entry_valid;
  assign store = collide & ~full;

  // age order, stored once for each pair of entries
  for (genvar a = 0; a < DEPTH; a++) begin : g_older_row
    for (genvar b = 0; b < DEPTH; b++) begin : g_older_column
      if (a < b) begin : g_below
        assign older[a][b] = entry_order[pair_index(a, b)];
      end else if (a > b) begin : g_above
        assign older[a][b] = ~entry_order[pair_index(b, a)];
      end else begin : g_self
        assign older[a][b] = 1'b0;
      end
    end
  end

  // the oldest entry of each sub-bank is flagged in a register, so the write port select starts at a flop
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      pending[j] = 1'b0;
      for (int k = 0; k < DEPTH; k++) begin
        select[j][k] = head[k] & (entry_address[k][1:0] == j[1:0]);
        pending[j] = pending[j] | select[j][k];
      end
    end
  end

  // a sub-bank that is neither read nor written directly retires its oldest entry
  assign retire = pending & ~read_hit & ~beat_hit;
  assign write_valid = ~read_hit & (beat_hit | pending);

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      retire_entry[k] = head[k] & retire[entry_address[k][1:0]];
      cancel[k] = direct & entry_valid[k] & (entry_address[k] == beat_address);
    end
  end

  // lowest free entry, free as held at the start of the cycle
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      store_entry[k] = store & ~entry_valid[k];
      for (int m = 0; m < k; m++) begin
        store_entry[k] = store_entry[k] & entry_valid[m];
      end
    end
  end

  // next oldest entries; a stored beat is the youngest, and its sub-bank neither retires nor cancels
  assign keep = entry_valid & ~retire_entry & ~cancel;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      head_next[k] = keep[k];
      for (int m = 0; m < DEPTH; m++) begin
        head_next[k] = head_next[k]
                     & ~(keep[m] & older[m][k] & (entry_address[m][1:0] == entry_address[k][1:0]));
      end
      head_next[k] = head_next[k] | (store_entry[k] & ~pending[beat_address[1:0]]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      head <= '0;
    end else begin
      entry_valid <= keep | store_entry;
      head <= head_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < DEPTH; a++) begin
      for (int b = a + 1; b < DEPTH; b++) begin
        if (store_entry[b]) begin
          entry_order[pair_index(a, b)] <= 1'b1;
        end else if (store_entry[a]) begin
          entry_order[pair_index(a, b)] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow <= 1'b0;
    end else begin
      overflow <= collide & full;
    end
  end

  // entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic         gated_clk;
    logic [9:0]   stored_address;
    logic [255:0] stored_data;

    kvsu_clock_gate u_gate (
      .clk       (clk),
      .enable    (store_entry[k]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_address <= beat_address;
      stored_data <= beat_data;
    end

    assign entry_address[k] = stored_address;
    assign entry_data[k] = stored_data;
  end

  // write port of each sub-bank, the direct beat or the retiring entry
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      write_row[j] = {8{beat_hit[j]}} & beat_address[9:2];
      write_data[j] = {256{beat_hit[j]}} & beat_data;
      for (int k = 0; k < DEPTH; k++) begin
        write_row[j] = write_row[j] | ({8{select[j][k] & ~beat_hit[j]}} & entry_address[k][9:2]);
        write_data[j] = write_data[j] | ({256{select[j][k] & ~beat_hit[j]}} & entry_data[k]);
      end
    end
  end

endmodule
