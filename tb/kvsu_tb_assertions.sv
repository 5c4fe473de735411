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

  // valid and payload hold until the handshake (Assertion Based Verification,
  // step 3.2, with reset handled as in step 4.1)
  a_bvalid_hold: assert property (@(posedge axi_clk) disable iff (!axi_rst_n)
    s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
    else $error("bvalid or bresp changed before the B handshake");

  a_rvalid_hold: assert property (@(posedge axi_clk) disable iff (!axi_rst_n)
    s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable(s_axi_rdata) && $stable(s_axi_rresp))
    else $error("rvalid, rdata or rresp changed before the R handshake");

endmodule
