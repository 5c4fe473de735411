module kvsu_tb_assertions (
  input logic              clk,
  input logic              axi_clk,
  input logic              axi_rst_n,
  input logic              stream_check,
  input logic              latency_check,
  input logic              axi_check,
  input logic              irq_check,
  input logic [3:0]        st_valid,
  input logic [3:0][255:0] st_data,
  // from the reference model, never from the unit
  input logic [3:0]        scheduled,
  input logic [3:0]        fresh,
  input logic [3:0][255:0] fresh_data,
  input logic              s_axi_awvalid,
  input logic              s_axi_awready,
  input logic              s_axi_wvalid,
  input logic              s_axi_wready,
  input logic              s_axi_arvalid,
  input logic              s_axi_arready,
  input logic              s_axi_bvalid,
  input logic              s_axi_bready,
  input logic [1:0]        s_axi_bresp,
  input logic              s_axi_rvalid,
  input logic              s_axi_rready,
  input logic [31:0]       s_axi_rdata,
  input logic [1:0]        s_axi_rresp,
  input logic              irq,
  input logic              irq_high_due,
  input logic              irq_low_due,
  input logic              irq_rule,
  input logic              irq_rule_due,
  input logic              overflow_read,
  input logic [15:0]       overflow_low,
  input logic [15:0]       overflow_high
);

  // east streams, sampled at clk; the past values reach across the read
  // latency L = 5 (SVA sequences, properties and edge functions, on $past)
  for (genvar k = 0; k < 4; k++) begin : g_stream

    // an east valid only for a scheduled beat
    a_valid_scheduled: assert property (@(posedge clk) disable iff (!latency_check)
      st_valid[k] |-> $past(scheduled[k], 5))
      else $error("stream %0d valid without a beat scheduled five cycles before", k);

    // every scheduled beat reaches the east port register five cycles later
    a_read_latency: assert property (@(posedge clk) disable iff (!latency_check)
      $past(scheduled[k], 5) |-> st_valid[k])
      else $error("stream %0d beat scheduled five cycles before did not arrive", k);

    a_idle_zero: assert property (@(posedge clk) disable iff (!stream_check)
      !st_valid[k] |-> st_data[k] == '0)
      else $error("stream %0d data not zero while valid is low", k);

    // a read scheduled five cycles after a direct append returns that append
    a_append_visible: assert property (@(posedge clk) disable iff (!latency_check)
      $past(fresh[k], 5) |-> st_valid[k] && st_data[k] == $past(fresh_data[k], 5))
      else $error("stream %0d did not return the append written five cycles before the read", k);
  end

  // overflow exactly when the buffer was full: the unit's ERR_OVF count equals
  // the model's, whose only overflow is a collision with a full buffer
  a_overflow_count: assert property (@(posedge axi_clk) disable iff (!axi_check)
    s_axi_rvalid && s_axi_rready && overflow_read |->
      s_axi_rdata[15:0] >= overflow_low && s_axi_rdata[15:0] <= overflow_high)
    else $error("ERR_OVF read %0d, model allows %0d to %0d", s_axi_rdata[15:0], overflow_low, overflow_high);

  // irq follows the unmasked counters within its bound
  a_irq_high: assert property (@(posedge axi_clk) disable iff (!irq_check)
    irq_high_due |-> irq)
    else $error("irq low although an unmasked counter has been nonzero past the bound");

  a_irq_low: assert property (@(posedge axi_clk) disable iff (!irq_check)
    irq_low_due |-> !irq)
    else $error("irq high although every unmasked counter has been zero past the bound");

  // irq against the run's own account of counts and mask
  a_irq_rule: assert property (@(posedge axi_clk) disable iff (!irq_check)
    irq_rule_due |-> irq == irq_rule)
    else $error("irq %b two axi_clk cycles after the last change of a count or the mask, the rule gives %b",
                $sampled(irq), $sampled(irq_rule));

  // AXI responses against accepted requests. A write counts as accepted once both its address and
  // its data are taken, and the slave takes one write and one read at a time. The counts restart
  // while axi_rst_n is low, which may cut an access without a response.
  int aw_taken = 0;
  int w_taken = 0;
  int b_taken = 0;
  int ar_taken = 0;
  int r_taken = 0;
  int write_waiting = 0;
  int read_waiting = 0;

  always @(posedge axi_clk) begin
    if (axi_rst_n !== 1'b1) begin
      aw_taken <= 0;
      w_taken <= 0;
      b_taken <= 0;
      ar_taken <= 0;
      r_taken <= 0;
      write_waiting <= 0;
      read_waiting <= 0;
    end else begin
      aw_taken <= aw_taken + int'(s_axi_awvalid && s_axi_awready);
      w_taken <= w_taken + int'(s_axi_wvalid && s_axi_wready);
      b_taken <= b_taken + int'(s_axi_bvalid && s_axi_bready);
      ar_taken <= ar_taken + int'(s_axi_arvalid && s_axi_arready);
      r_taken <= r_taken + int'(s_axi_rvalid && s_axi_rready);
      write_waiting <= aw_taken > b_taken && w_taken > b_taken && !s_axi_bvalid ? write_waiting + 1 : 0;
      read_waiting <= ar_taken > r_taken && !s_axi_rvalid ? read_waiting + 1 : 0;
    end
  end

  a_write_response: assert property (@(posedge axi_clk) disable iff (!axi_rst_n)
    s_axi_bvalid |-> aw_taken > b_taken && w_taken > b_taken)
    else $error("bvalid with no accepted write left to answer (%0d AW, %0d W, %0d B)", aw_taken, w_taken, b_taken);

  a_write_single: assert property (@(posedge axi_clk) disable iff (!axi_rst_n)
    aw_taken <= b_taken + 1 && w_taken <= b_taken + 1)
    else $error("a second write taken before the first was answered");

  // a register answers at b + 1 and DESC_COMMIT at b + 3, SLVERR included
  a_write_answered: assert property (@(posedge axi_clk) disable iff (!axi_rst_n)
    write_waiting <= 3)
    else $error("accepted write not answered within three axi_clk edges");

  a_read_response: assert property (@(posedge axi_clk) disable iff (!axi_rst_n)
    s_axi_rvalid |-> ar_taken > r_taken)
    else $error("rvalid with no accepted read left to answer (%0d AR, %0d R)", ar_taken, r_taken);

  a_read_single: assert property (@(posedge axi_clk) disable iff (!axi_rst_n)
    ar_taken <= r_taken + 1)
    else $error("a second read taken before the first was answered");

  a_read_answered: assert property (@(posedge axi_clk) disable iff (!axi_rst_n)
    read_waiting <= 4)
    else $error("accepted read not answered within four axi_clk edges");

  // Both response valids must be low during reset (AMBA AXI and ACE Protocol Specification, A3.1.2
  // Reset), so this property has no disable and holds from the first axi_clk edge that samples
  // axi_rst_n low. The first edge of a run is not judged, because a pin that is low from time zero
  // never falls and the synchronizer is only cleared at that edge.
  bit axi_started = 0;

  always @(posedge axi_clk) axi_started <= 1;

  a_response_reset: assert property (@(posedge axi_clk)
    axi_started && !axi_rst_n |=> !s_axi_bvalid && !s_axi_rvalid)
    else $error("bvalid %b, rvalid %b after an axi_clk edge at which axi_rst_n was low",
                $sampled(s_axi_bvalid), $sampled(s_axi_rvalid));

  // valid and payload hold until the handshake (Assertion Based Verification,
  // step 3.2, with reset handled as in step 4.1)
  a_bvalid_hold: assert property (@(posedge axi_clk) disable iff (!axi_rst_n)
    s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
    else $error("bvalid or bresp changed before the B handshake");

  a_rvalid_hold: assert property (@(posedge axi_clk) disable iff (!axi_rst_n)
    s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable(s_axi_rdata) && $stable(s_axi_rresp))
    else $error("rvalid, rdata or rresp changed before the R handshake");

endmodule
