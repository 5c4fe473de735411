# the top at 1.25 GHz: its settings at 1.125 GHz, with the changes below
include $(PROJECT)/flow/kvsu/config.mk

# Spares on a finer grid, as the reach shrinks to 15 um with the grade's slack (specification, Speed
# grades). On a 13.824 um grid the reach came out at 16.8 um, at repair buffers in the spine (run
# grade-2), so the top takes the partition's grid.
export SPARE_PITCH = 12.096

# The coupling bound at 800 ps (specification, Speed grades). With the 1.125 GHz settings it missed by
# 53.7 ps on a scan input's long net to u_bank3 (half of its delay in the wire), by 24.0 ps on another
# into a read station, by 12.8 ps on the append broadcast and by 16.6 ps on a path from clk to
# axi_clk whose two trees share no cell (run grade-1). Before routing, the scan inputs' nets, the
# append broadcast's long runs and the clock trees' nets above the leaves keep a free track beside
# them too. Spaced, a leaf net of 24 registers went round on M7 and its edge reached 80 ps at the
# registers at the typical corner, over the 60 ps limit (run grade-3). The roots' delay chains are
# spaced as well: with the coupling doubled, axi_clk's reached a crossing register 144 ps after
# clk's, and the bound missed by 72.5 ps there (run grade-3).
export SPACED_PORTS = rst_n axi_rst_n scan_in*
export SPACED_NETS = clk_partitions clk_partition_delay_net_* *_clock_line clknet_[0-9]* *_root_delay_net_*
export SPACED_DRIVERS = u_bank*/rd_* g_station*u_read.beat_*/QN u_east*/QN u_west.beat_*/QN

# Before routing, the drivers of the spaced nets and of the scan and command ports' chains are
# raised to x6 where their net spans 100 um or more (flow/grt_pre.tcl). After the spacing alone the
# bound read -47.6 ps in the flow's extraction, behind an x2 inverter on a scan input's 105 um run
# to u_bank3, and was met only by the second pass's sizing (run grade-4). With the inputs raised the
# scan inputs left the misses, and the worst before the second pass was a scan output's x2 port
# buffer, at -55.0 ps (run grade-6).
export SIZED_PORTS = scan_in* scan_out* cmd_*
export SIZED_MIN_LENGTH = 100
export SIZED_MIN_DRIVE = 6

# M8 straps every 5.76 um in place of 8.64 um: the grade's currents, 11% above the 1.125 GHz grade's,
# would drop the top's VSS by about 1.94% against its share of 2.0%. By scripts/grid_drop.tcl on the
# grade's floorplan, fed at the bump sites with run grade-4's power, the drop at u_bank2 is 1.842% at
# 8.64 um, 1.567% at 5.76 um and 1.442% at 4.32 um. At 4.32 um the straps stood 0.432 um apart, where
# the router's rules ask 1.0 um between wires over 1 um wide, and it left 164 markers on M8 (run
# grade-4); at 5.76 um they are 1.152 um apart. Narrower straps at 4.32 um (0.99 um, under the wide
# rule) drop more: 1.722%. M9 keeps its pitch, so the bump sites and their feed points stay as they are.
export MESH_M8_PITCH = 5.76

# Hold after routing aims 12 ps past zero in place of 6: the bound's hold half, timed with the
# coupling left out at the fast corner, missed by 2.2 ps at a command input register (run grade-1),
# whose hold the coupling of its port net had lengthened by about 8 ps.
export ROUTED_HOLD_MARGIN = 12

# The routed repair may take further rounds: in run grade-2 its second round on the second pass was
# undone for 453 new routing violations, which left two pins over the slew limit (0.369 ns).
export ROUTED_MORE_ROUNDS = 1

# What the routed layout adds to each mean clock arrival over the balance's estimate, slow and fast
# (ps), derived again at the grade: the routed trim's means of run grade-6 less its balance's figures,
# with each one's difference between the trim and sign-off in run grade-4 added. The figures moved
# with the M8 pitch: with straps every 4.32 um clk's grew 76 ps at the slow corner and axi_clk's
# 97 ps (run grade-4), every 5.76 um 50 and 25 ps (run grade-6). Balanced with the former, axi_clk's
# registers came 45 ps before clk's, and the trim, which only swaps the delay buffers' threshold
# voltages, closed that at the slow corner only (23 ps apart at the fast one, run grade-6).
export CLOCK_GROWTH = partitions 5.5 2.8 clk 50.4 34.4 axi_clk 24.5 15.2

# The AXI inputs' hold buffer chains stand at their loads (flow/cts_post.tcl), as at their pins all
# 66 chains were legalized into the rows at the foot of the channel, beside the clock roots' delay
# chains, where global routing overflowed and two of a chain's nets were routed 297 um long on M7
# (run grade-5).
export HOLD_DELAY_AT_LOADS = 1

# The routed repair holds the partitions' inputs to their budgets and hold with the coupling left
# out, as at 1.125 GHz (flow/hold_budget.tcl), and the east streams' and scan outputs' hold against
# the mean clock arrival of both levels, which flat timing takes (OUTPUT_BUDGET): with the
# partitions' clock 19.4 ps after the top's registers at the fast corner, flat timing missed hold at
# six east stream outputs by 3.0 ps, and the partition's reset, append descriptor and append data
# inputs missed their budgets by 4.1, 2.6 and 1.5 ps (run release-1.6).
export HOLD_BUDGET_MARGIN = 10
export COUPLING_HOLD_MARGIN = 4
export OUTPUT_BUDGET = 1
export PARTITION_NETLIST = $(dir $(BANK_VIEWS))results/6_final.v

# The 1.25 GHz top leaves out the shift-mode hold repair of the AXI inputs: it met hold in shift by
# 11.0 ps without it (run grade-7), and its layout stays as that run built it.
export ROUTED_SHIFT_SDC =

# The routed trim may also take out root delay buffers and swap the trees' roots
# (flow/kvsu_1250/clock_steps.tcl), in up to eight tries, each for a fall in the trim's cost of
# 25 ps squared. After the trim, which only swaps the delay buffers' threshold voltages, the
# partitions' registers came 21.3 ps after clk's at the slow corner and 19.6 ps at the fast one
# (run release-1.6); the lines to the partition pins had been routed up to 50 ps slower or faster
# than the balance before routing foresaw (run growth-1).
export POST_DETAIL_ROUTE_TCL = $(PROJECT)/flow/kvsu_1250/routed.tcl
export CLOCK_TRIM_STEPS = 8
export CLOCK_TRIM_STEP_GAIN = 25
