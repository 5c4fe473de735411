module kvsu_error_counters (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        overflow,
  input  logic [3:0]        busy,
  input  logic              late,
  input  logic              fifo_full,
  input  logic              queue_full,
  input  logic              flushed,
  input  logic              collision,
  input  logic [11:0]       clear,
  output logic [11:0][15:0] count,
  output logic [11:0]       nonzero
);

  logic [11:0][1:0] step;
  logic             clear_seen;

  // events are registered first, as they come from across the block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        step[p] <= {1'b0, overflow[p]};
        step[4 + p] <= {1'b0, busy[p]};
      end
      step[8] <= {1'b0, late};
      step[9] <= {fifo_full & queue_full, fifo_full ^ queue_full};
      step[10] <= {1'b0, flushed};
      step[11] <= {1'b0, collision};
    end
  end

  // A clear is held for one axi_clk cycle, so it is seen at two clk edges. Only the first clears,
  // and the second counts as usual, so that the event registered at the first edge is kept. Two
  // clears are at least three axi_clk cycles apart, so one register serves all twelve counters.
  always_ff @(posedge clk) begin
    clear_seen <= |clear;
  end

  // saturating counters, a clear winning over an event
  for (genvar i = 0; i < 12; i++) begin : g_counter
    logic [15:0] value;
    logic [16:0] sum;

    assign sum = {1'b0, value} + {15'd0, step[i]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear[i] & ~clear_seen) begin
        value <= '0;
      end else if (sum[16]) begin
        value <= 16'hffff;
      end else begin
        value <= sum[15:0];
      end
    end

    assign count[i] = value;
    assign nonzero[i] = |value;
  end

endmodule
