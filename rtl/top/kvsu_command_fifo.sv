module kvsu_command_fifo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [7:0] push_index,
  input  logic       pop,
  output logic       not_empty,
  output logic [7:0] head_index,
  output logic       dropped
);

  logic [2:0]      count;
  logic            full;
  logic            accept;
  logic [2:0]      write_slot;
  logic [3:0][7:0] entry;
  logic [3:0][7:0] shifted;

  // a push meets the count of the cycle before, even when the head leaves at the same edge
  assign full = count[2];
  assign accept = push & ~full;
  assign dropped = push & full;
  assign not_empty = count != 3'd0;
  assign head_index = entry[0];
  assign write_slot = pop ? count - 3'd1 : count;
  assign shifted = {entry[3], entry[3:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + {2'b00, accept} - {2'b00, pop};
    end
  end

  // entries move towards the head as it leaves
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (accept && write_slot == i[2:0]) begin
        entry[i] <= push_index;
      end else if (pop) begin
        entry[i] <= shifted[i];
      end
    end
  end

endmodule
