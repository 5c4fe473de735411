grade-1125-1: the 1.125 GHz grade rebuilt from the RTL with ECO 2
===================================================================

The 1.125 GHz grade rebuilt from the RTL that now holds ECO 2, with release 1.4's flow (commit
4b5ef81, in the same clone as run grade-1, 02:26 to 02:42 UTC), and signed off whole
(``make GRADE=1125 signoff-grade``, 02:44 to 03:20 UTC).

.. code-block:: text

   SIGNOFF PASS kvsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL kvsu (not signed off): 27 passed; failed: design, slack, record
     fail bench/runs: 13 runs (at most 12)
     fail hold/shift/FF: -0.058475 ns (at least 0), scan_en to u_sequencer.u_port.u_desc_sram1.u_macro/ce_in
     fail hold_slack_ns: -0.058475, recorded as 0.00655 (within 0.0178)
     fail setup_slack_ns: 0.061765, recorded as 0.088102 (within 0.0178)
   flat timing func SS: worst setup slack 55.6 ps
   flat timing func FF: worst hold slack 8.1 ps

The top's bench list had gained ``irq_status`` beside the twelve runs, one more than the sign-off
command takes; ``irq_status`` now takes the place of the second random seed, as in ECO 2's own
configuration. The record check compares with release 1.4's figures, which a rebuild from a new
netlist moves; the release run renews them.

The hold miss is the scan enable's path into a descriptor SRAM's chip enable, timed in shift
alone. The functional constraints hold the enable at 0, so no repair of the flow sees that path,
and release 1.4's layout had met it by where its logic happened to land. The routed repair now
mends hold once more with the enable free and setup left alone (commit 2b5fbd4). On the same
synthesis (run sh1 of this clone) it put in two hold buffers, its extraction read +8.7 ps where it
had read -59.3 ps, and sign-off's timing of that top passed in both modes.
