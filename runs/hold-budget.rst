hold-budget-1 to 3: the 1.125 GHz top's partition inputs and coupling hold, after routing
=========================================================================================

Three layouts of the 1.125 GHz top, each a copy of release 1.6's build folder taken from its global
route (whose settings these runs leave as they were) through detailed routing, both passes of the
coupling bound and the final stages, with ``make RUN=hbN BANK_RUN=base kvsu-final``, from 02:44 UTC
on 2026-12-28. Each was then read by ``signoff run signoff/kvsu.toml --only timing`` into a folder of
its own (``build/signoff_hbN``, beside release 1.6's partition sign-off), and by ``make
partition-inputs``, ``coupling-timing`` and ``clock-figures`` on those outputs. Release 1.6 read
-6.3 ps at the partition's scan inputs (``u_bank2/scan_in[6]``, flat less alone) and -7.9 ps for
hold with the coupling left out (``scan_in[35]`` into ``u_sequencer.u_queue.g_entry[0].held[19]``).

.. list-table::
   :header-rows: 1

   * - run
     - settings after routing
     - top setup / hold
     - partition inputs, least
     - coupling bound, setup x2 / hold x0
   * - release-1.6
     - routed hold margin 6 ps
     - +90.6 / +6.5 ps
     - -6.3 ps (scan inputs)
     - +24.6 / -7.9 ps
   * - hold-budget-1
     - margin 12 ps; partition inputs held to their budgets, 10 ps past them in the flow
     - +90.5 / +11.0 ps
     - +7.2 ps (append), scan inputs +15.2 ps
     - -13.9 / -8.6 ps
   * - hold-budget-2
     - as 1, the budgets' drivers kept at their size, the scan inputs' nets spaced before global
       routing
     - +79.3 / +10.9 ps
     - +5.3 ps (append)
     - -9.5 / +7.7 ps
   * - hold-budget-3
     - margin 6 ps; the budgets with their drivers kept; hold with the coupling left out held to
       4 ps in the flow
     - +90.6 / +7.6 ps
     - +7.4 ps (append), scan inputs +15.7 ps
     - +24.6 / +1.5 ps

The budgets (flow/hold_budget.tcl) found ``u_bank2/scan_in[6]`` 0.6 ps over its 45 ps budget in the
flow's extraction where sign-off's flat reading gave -6.3 ps, hence the 10 ps past it. In run
hold-budget-1 the routed repair met that by turning the scan port's input buffer ``input373``, which
drives 250 um to ``u_bank2``, into a delay cell (``HB1xp67``), and the pin's setup with the coupling
doubled then missed by 13.9 ps; the margin of 12 ps left ``held[19]`` at -8.6 ps without the
coupling, as its port net's coupling adds about 20 ps to its hold. In run hold-budget-2 the spaced
scan nets met the coupling's hold, but the new global route moved the append broadcast from
``u_reset.core_rst_n`` to ``g_station[3].u_append.app_valid``, whose setup with the coupling doubled
missed by 9.5 ps. Run hold-budget-3 keeps release 1.6's global route and margin, and raises, by
set_min_delay for the routed repair alone, the hold of the two registers whose hold without the
coupling fell under 4 ps (``held[19]``: -4.8 ps without and +26.9 ps with the coupling, and an AXI
write data register). All three figures meet or pass release 1.6's; the clock figures equal
release 1.6's (``clk`` and ``axi_clk`` means 391.7 / 389.3 ps at the slow corner, 249.7 / 239.7 ps at
the fast one), as the tree and its trim come before these steps. Run hold-budget-3's settings are
those committed; its top DEF has sha256 ``bbe1372a...`` (``08358d12...`` without the comment line),
which ``eco/start.sha256`` names.

Not run on these layouts: the rest of sign-off, flat timing and the own checks.
