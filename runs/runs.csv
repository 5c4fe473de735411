run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
bank-1,2026-12-25,628669c,kvsu_bank,placed,48.6,0.0,2.3,0.0996,,2691,13928,first partition layout at 888.9 ps; APPEND_DEPTH 6 RTL; drc not run before routing
top-1,2026-12-25,72c8cfc,kvsu,placed,-105.9,-988.7,3.5,0.0982,,,,first top layout on the bank-1 abstract; scan ports at the data ports' 400 ps budget
bank-2,2026-12-25,eb71a39,kvsu_bank,placed,21.5,0.0,3.5,0.0992,,2945,15536,APPEND_DEPTH 7 RTL; scan pins mid-edge with their own budget; synthesis aims at 94%
top-2,2026-12-25,eb71a39,kvsu,placed,15.9,0.0,2.9,0.0991,,3830,22132,bank-2 abstract; synthesis aims at 94%
bank-3,2026-12-25,,kvsu_bank,routed,14.0,0.0,3.3,0,0,3361,19656,first routed partition sized for 52% placed; sram clock buffers and clock gate copies; sign-off failed on scan output port buffers and a missing macro model
bank-4,2026-12-25,976fcf1,kvsu_bank,signoff,13.1,0.0,2.2,0,0,3350,19803,scan output buffers and scan enable trees; sign-off passes layout timing logic and decks; bench fails on the RTL so power and IR are not judged
top-3,2026-12-25,976fcf1,kvsu,signoff,22.3,0.0,-9.7,0,0,4724,33683,first routed top on the bank-4 abstract; clock trees balanced with the partitions; shift hold on AXI inputs and 18 unlisted ignored inputs failed
top-4,2026-12-25,4c30aeb,kvsu,signoff,14.9,0.0,7.6,0,0,4770,32864,LVT clock trees and delay buffers on clk-referenced axi_clk inputs; layout timing logic and decks pass; bench fails on the RTL
bank-5,2026-12-25,e9e15a0,kvsu_bank,signoff,22.1,0.0,0.4,0,0,3688,20925,strap pairs at channel edges took the drop from 0.81% to 0.40%; sram clocks ahead of clock gates; gates sized; LVT tree; SIGNOFF PASS
top-5,2026-12-25,e9e15a0,kvsu,signoff,,,,0,,4753,33540,bench passes; supply drop 5.66% at the partitions with M7 straps every 21.6 um and sites every 69.12 um; run stopped before DRC
top-6,2026-12-25,5f1e757,kvsu,signoff,46.8,0.0,4.7,0,0,4753,33540,M7 straps every 5.4 um and bump sites on a 43.2 um grid with VSS offset 4.32 by 21.6 um; drop 1.83%; SIGNOFF PASS
clean-1,2026-12-25,02fd80b,kvsu_bank,signoff,22.1,0.0,0.4,0,0,3688,20925,clean checkout make signoff; SIGNOFF PASS both levels; flat timing passes; layout check failed on routed utilization (placed 51.7% passes)
clean-1,2026-12-25,02fd80b,kvsu,signoff,46.8,0.0,4.7,0,0,4753,33540,clean checkout make signoff; SIGNOFF PASS; flat func +40.8/+1.1 ps shift +841.6/+1.1 ps
bank-hold-1,2026-12-25,7399eed,kvsu_bank,signoff,8.6,0.0,14.3,0,0,3465,18564,srams clocked from their drivers' tree; chains in clock gate groups; hold margin 12 ps and a repair on extracted wires after routing; hold buffers 3622 to 1264; sign-off run for slack electrical and clocks only
clean-2,2026-12-25,52dfa7c,kvsu_bank,signoff,8.6,0.0,14.3,0,0,3465,18564,clean make signoff; all checks pass but the record (cell area -6% after hold repair at its cause); 1264 hold buffers
clean-2,2026-12-25,52dfa7c,kvsu,signoff,34.9,0.0,11.3,0,0,4777,33690,clean make signoff; fails only on the partition's verdict; flat func +34.6/+11.4 ps shift +898.2/+11.4 ps; own checks 7 of 7
clean-3,2026-12-25,e5be830,kvsu_bank,signoff,8.6,0.0,14.3,0,0,3465,18564,closing make signoff RECORD=1 from a clean checkout; SIGNOFF PASS
clean-3,2026-12-25,e5be830,kvsu,signoff,34.9,0.0,11.3,0,0,4777,33690,closing make signoff RECORD=1; SIGNOFF PASS; flat func +34.6/+11.4 ps shift +898.2/+11.4 ps; own checks 7 of 7
release-1,2026-12-25,e866bb3,kvsu_bank,signoff,8.6,0.0,14.3,0,0,3465,18564,"release run of 1.0: make signoff and make handoff from a clean checkout; SIGNOFF PASS, record passes"
release-1,2026-12-25,e866bb3,kvsu,signoff,34.9,0.0,11.3,0,0,4777,33690,release run of 1.0; SIGNOFF PASS; flat func +34.6/+11.4 ps shift +898.2/+11.4 ps; own checks 7 of 7; hand-off written
release-1r,2026-12-26,e866bb3,kvsu_bank,signoff,8.6,0.0,14.3,0,0,3465,18564,layouts of release 1.0 rebuilt from a clean checkout; make signoff; SIGNOFF PASS; 1264 hold buffers
release-1r,2026-12-26,e866bb3,kvsu,signoff,34.9,0.0,11.3,0,0,4777,33690,layouts of release 1.0 rebuilt; SIGNOFF PASS; flat func +34.6/+11.4 ps; 5672 hold buffers
e8,2026-12-26,30d0745 with changes,kvsu_bank,signoff-timing,72.9,0.0,7.8,,,,,estimates on the extraction rules; scan_en in shift only; enable trees kept; slack electrical clocks pass; 693 hold buffers
e8,2026-12-26,30d0745 with changes,kvsu,signoff-timing,73.5,0.0,10.4,,,,,as kvsu_bank; flat hold -0.4 ps at the east outputs; 2193 hold buffers
e20,2026-12-26,4a805d4 with changes,kvsu_bank,signoff-timing,61.7,0.0,12.9,,,,15987,settings of release 1.1; 721 hold buffers
e20,2026-12-26,4a805d4 with changes,kvsu,signoff-timing,91.8,0.0,7.2,,,,31241,top tree bounded at 60 ps; flat +94.0/+7.2 ps; skew check 28.3 ps; 1543 hold buffers
clean-4,2026-12-26,25a7cdc,kvsu_bank,signoff,61.7,0.0,12.9,0,0,3058,15987,closing run of 1.1 with RECORD=1; SIGNOFF PASS
clean-4,2026-12-26,25a7cdc,kvsu,signoff,91.8,0.0,7.2,0,0,4609,31241,SIGNOFF FAIL on crossings only (configuration fault mended in 22e6c38); flat func +94.0/+7.2 ps shift +772.8/+7.2 ps; own checks 7 of 7
clean-5,2026-12-26,6340ade,kvsu_bank,signoff,61.7,0.0,12.9,0,0,3058,15987,make signoff without RECORD on a clean checkout after the crossing fix; SIGNOFF PASS; record passes
clean-5,2026-12-26,6340ade,kvsu,signoff,91.8,0.0,7.2,0,0,4609,31241,SIGNOFF PASS (30 passed); flat func +94.0/+7.2 ps shift +772.8/+7.2 ps; own checks 7 of 7; checkout left unmodified
release-1.1,2026-12-26,339d57a,kvsu_bank,signoff,61.7,0.0,12.9,0,0,3058,15987,release run of 1.1: make signoff and make handoff from a clean checkout; SIGNOFF PASS; record passes
release-1.1,2026-12-26,339d57a,kvsu,signoff,91.8,0.0,7.2,0,0,4609,31241,release run of 1.1; SIGNOFF PASS; flat func +94.0/+7.2 ps shift +772.8/+7.2 ps; own checks 7 of 7; hand-off written
eco1-1,2026-12-26,85e305a,kvsu_eco1,signoff,53.2,0.0,5.2,0,0,4610,31254,first sign-off of the ECO'd top on a working tree with its configuration still being edited; every check passed but record (no row for kvsu_eco1)
eco1-2,2026-12-26,85e305a,kvsu_eco1,signoff,53.2,0.0,5.2,0,0,4610,31254,make kvsu_eco1-signoff RECORD=1 with the bench patch as then edited; SIGNOFF PASS; figures written to runs/signoff.csv (31abc67)
release-1.2,2026-12-26,31abc67,kvsu_bank,signoff,61.7,0.0,12.9,0,0,3058,15987,release run of 1.2: make signoff and make handoff from a clean checkout; SIGNOFF PASS; record passes
release-1.2,2026-12-26,31abc67,kvsu,signoff,91.8,0.0,7.2,0,0,4609,31241,release run of 1.2; the top as release 1.1 builds it (checksum equal to release 1.1's); SIGNOFF PASS
release-1.2,2026-12-26,31abc67,kvsu_eco1,signoff,53.2,0.0,5.2,0,0,4610,31254,release run of 1.2; ECO 1: 41 added 28 removed 0 resized 0 moved 82 nets rerouted; SIGNOFF PASS; flat func +53.2/+5.2 ps shift +772.8/+5.2 ps; own checks 7 of 7 on the ECO'd design; hand-off written
clk1,2026-12-26,d3c1bf9 with changes,kvsu,signoff-timing,76.6,0.0,3.9,,,,,roots balanced at both corners with LVT and SLVT delay buffers; clk 370.7/239.6 axi_clk 398.7/249.4 ps (sign-off means SS/FF)
r1,2026-12-26,d3c1bf9 with changes,kvsu,signoff-timing,62.4,0.0,9.1,,,,,noise cures off; top repair cells 6095 (release 1.2: 12270); own power 19.25 mW; electrical failed on stream output edges in shift; coupling timing x2 -109.9 ps x0 -24.2 ps
r2,2026-12-26,d3c1bf9 with changes,kvsu_bank,signoff-timing,57.8,0.0,10.8,,,,,minimum input delays 8/17/26/25/55 ps from run r1; 503 hold buffers (flow extraction without vias)
r2,2026-12-26,d3c1bf9 with changes,kvsu,signoff-timing,56.6,0.0,10.2,,,,,first routed trim of the roots; clk-axi_clk 9.5/7.9 ps
r3,2026-12-26,d3c1bf9 with changes,kvsu,signoff-timing,39.8,0.0,8.5,,,,,vias in the flow's extraction; clk-axi_clk 1.1/11.8 ps; flat func +35.1/+8.5 ps; coupling timing x2 -56.0 ps x0 +5.2 ps
r4,2026-12-26,d3c1bf9 with changes,kvsu,signoff-timing,45.7,0.0,11.1,,,,,clk-axi_clk 3.6/5.6 ps; clk 452.6 ps at SS; workload failed on the final netlist (scan enable polarity)
r6,2026-12-26,d3c1bf9 with changes,kvsu,signoff-timing,83.0,0.0,11.2,,,,,partition clock pins off the tree builder's net; clk 400.6 ps; flow setup 82.75 ps against sign-off 83.0; workload failed (scan enable polarity)
r7a,2026-12-26,d3c1bf9 with changes,kvsu,routed,,,,,,,,read bus spaced at twice the pitch: its coupling share 0.481 to 0.215 (flow extraction); detailed route 9.7 min
r9,2026-12-26,d3c1bf9 with changes,kvsu,signoff-timing,,,,,,,,equivalence failed: crossbar data[203] took another station bit (scan chain regrouping); mended in r12
r11,2026-12-26,d3c1bf9 with changes,kvsu,routed,,,,,,,,placement not timing-driven: repair cells 5537 (timing-driven r9: 6740)
r12,2026-12-26,d3c1bf9 with changes,kvsu,signoff-timing,71.2,0.0,7.5,,,,,equivalence passes; repair cells 5405; clk-axi_clk 1.6/4.7 ps; clk 433.2 ps; own power 19.58 mW; flat func +19.4/+6.7 ps
r14,2026-12-26,d3c1bf9 with changes,kvsu_bank,signoff-timing,,,,,,,,minimum input delays 15/12/22/30/45 ps from run r12; 556 hold buffers
r20,2026-12-26,f918ccf,kvsu_bank,signoff-partial,57.6,0.0,11.1,,,,,SRAM clock buffers spread; IR 0.352% VDD (first release attempt 0.528%); sdc passes with the budgets
release-1.3a,2026-12-26,d6682d3,kvsu_bank,signoff,45.6,0.0,12.7,0,0,3041,,first release run of 1.3; SIGNOFF FAIL on sdc (port budgets of the sign-off configuration still 0) and ir (0.528% VDD at four SRAM clock buffers side by side); stopped; both mended in f918ccf
release-1.3b,2026-12-26,f918ccf,kvsu_bank,signoff,45.6,0.0,12.7,0,0,3041,,second release run of 1.3; SIGNOFF PASS (28 passed); supply drop 0.352% VDD
release-1.3b,2026-12-26,f918ccf,kvsu,signoff,,,,0,0,,,"SIGNOFF PASS (29 passed); flat func +45.2/+8.2 ps shift +926.8/+8.2 ps; own checks 5 of 7: skew at the partition pins (u_bank0 46.4 ps from the mean at SS, limit 44.4) and abstract study (u_bank1 append setup 12.6 ps better than flat, margin 10) failed; top repair cells 5425, own power 18.91 mW"
release-1.3,2026-12-26,3bcb925,kvsu_bank,signoff,57.6,0.0,11.1,0,0,3037,15712,release run of 1.3: make signoff RECORD=1 and make handoff from a clean checkout; SIGNOFF PASS (28 passed); 463 hold buffers; supply drop 0.352% VDD
release-1.3,2026-12-26,3bcb925,kvsu,signoff,52.1,0.0,8.5,0,0,4021,24670,release run of 1.3; SIGNOFF PASS (29 passed); flat func +13.0/+8.4 ps shift +919.1/+8.4 ps; own checks 7 of 7; clk/axi_clk means 422.6/427.7 ps SS and 265.4/271.7 ps FF; repair cells 5296; own power 18.91 mW; hand-off written
r22,2026-12-26,40eeef6 with changes,kvsu,grt,-126.9,,-58.4,112,,,,east stream long runs spaced with their ports counted and the rule given again after the repair: 2814 spaced bus nets; global route overflow 112 tracks at 102 edges; stopped; not kept
r23,2026-12-26,40eeef6 with changes,kvsu,route,,,,,,,,coupling-bound sizing in the routing stage's session (80 cells) with the sized nets routed again in place: detailed route 271 to over 50000 violations; stopped; not kept
r24,2026-12-26,40eeef6 with changes,kvsu,route,,,,,,,,the same in the fill stage's session after a full global route (145 cells): detailed route 1990 to over 60000 violations; stopped; not kept
r25,2026-12-26,40eeef6 with changes,kvsu,routed,,,,,,,,second routing pass with sizes kept to free sites (78 cells; 10 ends could not gain): flow's doubled-coupling slack -7.9 ps
r26,2026-12-26,40eeef6 with changes,kvsu,signoff,63.2,0.0,8.7,,,,,second pass aiming 60 ps (120 cells): coupling bound -13.2 ps at 3 endpoints / hold +5.9; flat func +43.8/+8.7; levels and record fail outside a release build
r27,2026-12-26,40eeef6 with changes,kvsu,signoff-partial,,,,,,,,second pass aiming 90 ps (318 cells): coupling bound -3.9 ps at 1 endpoint / hold +6.3; slack electrical power clocks pass; own power 18.98 mW; kept
r28,2026-12-26,40eeef6 with changes,kvsu,signoff-partial,,,,,,,,second pass aiming 120 ps (376 cells): coupling bound -29.6 ps at 1 endpoint / hold +6.5; not kept
release-1.3c,2026-12-26,e4ff983,kvsu_bank,signoff,57.6,0.0,11.1,0,0,3037,15712,release run of 1.3 with the top's second routing pass: make signoff RECORD=1 and make handoff from a clean checkout; SIGNOFF PASS (28 passed); partition as in release-1.3; 463 hold buffers; supply drop 0.352% VDD
release-1.3c,2026-12-26,e4ff983,kvsu,signoff,66.9,0.0,9.0,0,0,4034,24674,release run of 1.3; SIGNOFF PASS (29 passed); flat func +63.8/+9.0 ps shift +901.5/+9.0 ps; own checks 7 of 7; clk/axi_clk means 426.4/424.0 ps SS and 269.7/270.1 ps FF; repair cells 5300 (318 resized by the second pass); own power 18.98 mW; coupling bound -3.9 ps at 1 endpoint / hold +6.3 ps; check-cases 17 of 17 failed as they should; hand-off written
spare-1,2026-12-26,96221cb with changes,kvsu_bank,routed,,,,,,,,first spare plan: 950 spares on a 26 um grid with clocked flip-flops; reach 23.8 um against 40; review S1 to S11 replaced the plan
spare-1,2026-12-26,96221cb with changes,kvsu,routed,,,,,,,,first spare plan: 1695 spares; reach 71.4 to 74.5 um in the east column where repair buffers stood in tiles empty at global placement; the top's second pass stopped on a kept hold buffer (ODB-0368)
spare-2,2026-12-26,96221cb with changes,kvsu_bank,signoff-partial,56.0,0.0,13.3,,0,3254,,spare plan of 7f353d8: 2304 spares on 15.552 um; reach 16.4 um (R 18); placed utilization 52.1%; every sign-off check passed but record (cell area over the recorded figure; renewed by release-1.4); power 66.741 mW
spare-2,2026-12-26,96221cb with changes,kvsu,signoff-partial,,,,,,,,3723 spares on 19.008 um; reach 19.9 um (R 22); second pass stopped on GRT-0232 until its incremental route took the flow's layers and accepted overflow (252 cells sized); repair cells 5466; sign-off checks run passed; drc stopped to start release-1.4
frozen-layers,2026-12-26,96221cb with changes,kvsu,signoff-partial,,,,,,,,frozen table semantics on release 1.3's top: one M5 segment removed fails layer/M5 with layers = [M5]; one M2 segment removed passes it: layers names the held masks
eco2-1,2026-12-26,1c01a98 with changes,kvsu,eco-route,,,,,,,,ECO 2 metal-only on spare-2's top: 12 changed registers; 13 to 19 spares; three routing attempts with the other nets held left 114 / 9 to 26 / 3 violations; route not closed
eco2-2,2026-12-26,e2de7df,kvsu,eco-route,,,,,0,,,ECO 2 second round on spare-2's top with the route judged after the router's mending: 0 markers; 111 nets changed (45 with changed pins; 66 neighbours moved) on M1 to M4; frozen 17 of 17; equiv failed on rdata bits 1 2 3 10
spare-3,2026-12-26,0eaef13,kvsu_bank,routed,,,,,,,,rebuilt with the spares joined to the supplies as they are made: DEF checksum b2d38fd8 as in release-1.4
spare-3,2026-12-26,0eaef13,kvsu,routed,,,,,,,,rebuilt with the spares joined to the supplies as they are made: DEF checksum b83f00f2 as in release-1.4
release-1.4,2026-12-26,e2de7df,kvsu_bank,signoff,56.0,0.0,13.3,0,0,3254,,release run of 1.4 with spares: make signoff RECORD=1 from a clean checkout; SIGNOFF PASS (28 passed); placed utilization 52.1%; 514 hold buffers; power 66.741 mW
release-1.4,2026-12-26,e2de7df,kvsu,signoff,88.1,0.0,6.6,0,0,,,"SIGNOFF PASS (29 passed); flat func +55.6/+6.6 shift +919.7/+6.6 ps; own checks 8 of 8; repair cells 5466; power 296.48 mW; coupling bound +0.6/+2.6 ps met; kvsu_eco2 SIGNOFF FAIL (equiv rtl gatesim routing): unproved plan wrong at 4 bits, 6 V1 cuts drawn twice, one M4 stub; no hand-off; superseded by release-1.4a"
eco2-3,2026-12-26,c04bcd2,kvsu,eco-route,,,,,0,,,ECO 2 on release-1.4's top proved before routing: plan 1 not equal at 4 bits; 4 counterexamples; plans 2 and 3 proved against the patched synthesis; route 0 markers in round 2; 117 nets changed (41 + 76 moved); bench irq_status passes on rtl synth routed; sign-off equiv rtl frozen routing pass
release-1.4a,2026-12-27,123cd8a,kvsu_bank,signoff,56.0,0.0,13.3,0,0,3254,18092,release run of 1.4: make signoff RECORD=1 and make handoff from a clean checkout; SIGNOFF PASS (28 passed); layout as in release-1.4 (DEF b2d38fd8); placed utilization 52.1%; power 66.741 mW
release-1.4a,2026-12-27,123cd8a,kvsu,signoff,88.1,0.0,6.6,0,0,4385,28066,SIGNOFF PASS (29 passed); layout as in release-1.4 (DEF b83f00f2); flat func +55.6/+6.6 shift +919.7/+6.6 ps; own checks 8 of 8; power 296.48 mW (aim missed by 0.42 mW); coupling bound +0.6/+2.6 ps met
release-1.4a,2026-12-27,123cd8a,kvsu_eco2,signoff,88.1,0.0,6.6,0,0,4385,28066,ECO 2 on the routed top: plan 1 refused by the proof; plan 3 proved and routed; 13 spares; 117 nets routed again on M1 to M4; SIGNOFF PASS (30 passed); flat func +55.6/+6.6 shift +919.8/+6.6 ps; own checks 8 of 8 (13 spares used); power 296.479 mW; hand-off written from this top
trial-800,2026-12-27,123cd8a,kvsu,reading,-35.7,-306.9,6.6,,,,,"release-1.4a layouts (kvsu_bank and kvsu) read flat at 800 ps: 30 endpoints fail in u_axi (-35.7; absolute 890 ps AXI budget), append walk (-33.3; 15 RVT stages), st_* (-13.4), append buffer (-7.1), u_sequencer and read walk (-4.5); hold +6.6; at 888.9 ps +55.6/+6.6 as sign-off; coupling bound -163.3/+2.6 ps (st_* -63.8, rd_data -34.2, rd_valid -31.0)"
coupling-levels-1,2026-12-27,5de9907,kvsu,coupling,50.1,,6.8,,,,,"make coupling-levels on release-1.4a's layouts (commit 123cd8a): both levels merged in all four placements and extracted by the router against each alone; flat func 888.9 ps +50.5/+6.8 alone, +50.1/+6.8 merged; 800 ps setup -38.4 alone, -38.8 merged; largest loss 16.1 ps at one read data bit (rd_data[222] +2.2 fF under the top's M7 straps); partition nets +4563 fF, 99.2% from the top's supply; top buses +1.5 fF; 18 nets keep 1.34 fF of cross-level coupling; case-coupling-levels fails as it should"
grade-1,2026-12-27,4b5ef81,kvsu_bank_1250,signoff-part,29.9,0.0,11.3,,0,,18560,"1.25 GHz grade with the 1.125 GHz settings; sign-off timing, electrical, power, ir passed; power 74.05 mW, drop 0.314%; SLVT 4.1%"
grade-1,2026-12-27,4b5ef81,kvsu_1250,signoff-part,45.1,0.0,4.6,,,,28735,"sign-off timing and electrical passed; flat func +48.4/+3.7 shift +904.1/+6.9 ps; coupling bound -53.7/-2.2 ps after the second pass sized 356 cells (-92.6 before it); SLVT 8.4%; partition inputs 8/10/13/16/34 ps"
grade-1125-1,2026-12-27,4b5ef81,kvsu_bank,signoff,,,,,0,,,"1.125 GHz grade rebuilt from the RTL with ECO 2: SIGNOFF PASS (29 passed)"
grade-1125-1,2026-12-27,4b5ef81,kvsu,signoff,61.8,0.0,-58.5,,0,,,"SIGNOFF FAIL: bench list of 13 runs; shift hold scan_en to a descriptor SRAM's chip enable -58.5 ps at FF; record; flat func +55.6/+8.1 ps"
coupling-estimate-1,2026-12-27,4b5ef81,kvsu_1250,route,-74.4,,,122535,11296,,,"router's coupling-aware repair from placement on (not committed): global route up to 214% near the crossbar; coupling bound -312.5 ps before the second pass (-92.6 in grade-1); stopped and dropped"
grade-2,2026-12-27,3f2285f,kvsu_bank_1250,signoff,,,,,0,,,"grade's plan: 27 passed; failed ir (0.546% VDD at the clock root beside an SRAM clock buffer) and record; spares 3,635, reach 12.9 um"
grade-2,2026-12-27,3f2285f,kvsu_1250,signoff-part,,,,,,,,"timing passed, electrical failed (2 pins over slew, 0.369 ns); coupling bound -50.7 ps before the second pass (-92.6 in grade-1), +33.8 after (flow's extraction); 3,463 spaced nets; spare reach 16.8 um against 15"
grade-1125-2,2026-12-27,3f2285f,kvsu_bank,signoff,56.0,0.0,13.3,,0,,12751,SIGNOFF PASS (29 passed); the same layout as release 1.4
grade-1125-2,2026-12-27,3f2285f,kvsu,signoff,61.1,0.0,8.1,,0,,16017,"SIGNOFF FAIL on record alone (setup moved from 88.1 ps); flat func +55.6/+8.1 shift +898.4/+8.1 ps; own checks 8 of 8; power 296.70 mW; drop 1.834%/2.028%"
grade-3,2026-12-27,17527b8,kvsu_bank_1250,signoff,34.6,0.0,8.2,,0,3401,19818,"28 passed, record failed (no row yet); drop 0.397%; power 74.18 mW; spares 3,635, reach 12.9 um"
grade-3,2026-12-27,17527b8,kvsu_1250,signoff,12.9,0.0,9.7,,0,5026,35723,"27 passed; failed clocks (leaf slew 80 ps at TT), levels, record; flat func +8.5/-7.2 shift +895.0/-7.2 ps; skew at partition pins 43.3 ps (limit 40.0); power 331.09 mW; drop 1.917% summed; coupling bound -72.5/-2.3 ps"
coupling-levels-2,2026-12-27,7a2ac1b,kvsu_1250,coupling,-1.7,,-5.0,,,,,"make coupling-levels on grade-3's layouts at 800 ps: setup -4.9 alone -1.7 merged, hold -6.7 alone -5.0 merged (router's extraction); largest loss 18.0 ps at a read data bit (85.6 ps left); partitions lose up to 3.1 ps"
eco-test-1,2026-12-27,9b9d179,kvsu,eco-route,,,,,,,,"make eco with the test change tests/cases/eco_status_unmasked.patch (ERR_OVF bits of IRQ_STATUS unmasked) on the 1.125 GHz top of commit 4b5ef81 (DEF 1c2ace84): plans 1 to 4 not equal at bits 0 and 2; plan 5 proved (8 counterexamples); 4 AND2x2 spares; 20 nets touched, 4 with branches; 0 markers; 75 nets changed (55 moved); bench irq_status passes on rtl synth routed; all 8 ECO cases fail as they should; not signed off (test change)"
grade-4,2026-12-27,2cedde3,kvsu_bank_1250,signoff,34.6,0.0,8.2,,0,3401,19818,"SIGNOFF PASS (28 passed, figures recorded in the clone); the same layout as grade-3"
grade-4,2026-12-27,2cedde3,kvsu_1250,signoff,18.0,0.0,9.9,,0,4878,,"SIGNOFF PASS (29 passed); flat func +11.7/-0.1 shift +936.7/-0.1 ps; own checks 7 of 8 (abstract study: 164 M8 spacing markers, scan hold optimism 13.1 ps, port registers 43.6 ps from the top's); coupling bound +3.3/+1.0 ps with the second pass (-47.6 before it, flow); power 330.56 mW (1.114x); drop 1.917%; SLVT 6.2%; means 0.7/6.0 ps apart"
coupling-levels-3,2026-12-27,2cedde3,kvsu_1250,coupling,11.2,,2.3,,,,,"make coupling-levels on grade-4's layouts at 800 ps: setup +8.8 alone +11.2 merged, hold +0.6 alone +2.3 merged (router's extraction); largest loss 18.8 ps at a read data bit whose group keeps 156.4 ps"
grade-5,2026-12-27,6dc62de,kvsu_1250,route,-47.8,,,,,,,"M8 straps every 5.76 um (grid study: VSS 1.567% against 1.442% at 4.32 um) and growth figures from grade-4; flow's final setup -47.8 ps at s_axi_rready to s_axi_rresp[1] behind two hold-buffer nets routed 297 um on M7 at the foot of the channel; coupling bound -140.2 ps before and after the second pass; not signed off"
grade-6,2026-12-27,3500e25,kvsu_1250,signoff-partial,24.0,,10.5,,,,,"drivers of long runs raised to x6 before routing (234); coupling bound before the second pass -55.0 ps at scan_out[10] (scan inputs left the misses), +32.9 after; axi_clk 45 ps before clk after routing, 23 ps at the fast corner after the trim; sign-off stopped after 24 groups passed"
grade-7,2026-12-27,863ddd4,kvsu_1250,signoff-partial,51.7,,11.0,,,4791,32817,"growth from grade-6, scan outputs raised, AXI hold chains at their loads; 10 sign-off groups passed (--only); flat func +35.4/+9.8 shift +897.3/+11.0 ps; own checks 7 of 8 (spares against grade-4's plan: 85 dense tiles not 89; plan renewed); abstract study passed; coupling bound -35.0 before the second pass, +38.5 after (flow)"
grade-1125-3,2026-12-27,c1f8605,kvsu,route,64.4,,,,,,,"1.125 GHz grade with release 1.5's flow (the 1.25 GHz rules off); top DEF 300276d6; axi_clk 25.7 ps behind clk at the fast corner after the trim; 44 dense spare tiles (3,709 spares); make eco failed to plan at s_axi_rdata[0]"
eco-test-2,2026-12-27,a326f79,kvsu,eco-route,,,,,,,,"make eco with the test change tests/cases/eco_status_unmasked.patch on the 1.125 GHz top of commit 9e6fa58 (DEF 300276d6): before the fix no plan (no place in the fan-in of s_axi_rdata[0], behind five hold buffers); with buffers costing no depth plans 1 to 3 not equal (bits 0 1 2, then 0 2); plan 4 proved (7 counterexamples); 4 AND2x2 spares; 20 nets touched, 4 with branches; 0 markers; 62 nets changed (42 moved); bench irq_status passes on rtl synth routed; all 8 ECO cases fail as they should; not signed off (test change)"
release-1.5,2026-12-27,9e6fa58,kvsu,signoff,,,-2.5,,,,,"first release run: kvsu_bank and kvsu_bank_1250 SIGNOFF PASS; kvsu failed slack: hold in shift -2.5 ps at s_axi_awaddr[6] to u_axi.write_address[4] (axi_clk about 25 ps behind clk at the fast corner); stopped"
release-1.5a,2026-12-27,c9865af,kvsu,signoff,,,-12.8,,,,,"second release run with four hold buffers on each AXI input: kvsu_bank and kvsu_bank_1250 SIGNOFF PASS; kvsu failed slack: hold in shift -12.8 ps at s_axi_wdata[9], 8 endpoints (axi_clk 33 ps behind clk at the fast corner); coupling bound -46.7 after the second pass (flow); stopped"
release-1.5b,2026-12-27,24f4883,kvsu_bank,signoff,86.0,0.0,12.0,,0,,18208,"release 1.5, 1.125 GHz: SIGNOFF PASS (28 passed)"
release-1.5b,2026-12-27,24f4883,kvsu,signoff,70.4,0.0,6.6,,0,4403,28950,"release 1.5, 1.125 GHz: SIGNOFF PASS (29 passed); flat func +44.3/+4.7 shift +916.1/+4.7 ps; own checks 6 of 8 (skew at the partition pins 52.7 ps against 44.4; abstract study: port registers 52.1 ps from the top's, u_bank1 append setup 18.9 ps optimistic); power 296.46 mW; drop 1.998%; clock means 0.2/24.6 ps; coupling bound -47.1/-5.1 ps; repair/hold/clock cells 5,902/1,928/909"
release-1.5b,2026-12-27,24f4883,kvsu_bank_1250,signoff,34.6,0.0,8.2,,0,,19818,"release 1.5, 1.25 GHz: SIGNOFF PASS (28 passed); the layout of grade-3 and grade-7"
release-1.5b,2026-12-27,24f4883,kvsu_1250,signoff,51.7,0.0,11.0,,0,4791,32817,"release 1.5, 1.25 GHz: SIGNOFF PASS (29 passed); the layout of grade-7 bit for bit; flat func +35.4/+9.8 shift +897.3/+11.0 ps; own checks 8 of 8; power 330.19 mW (1.114x); drop 2.048%; SLVT 5.6%; clock means 1.1/9.6 ps; crossing hold 25.4/53.7 ps; coupling bound -25.8/+4.6 ps at st_key0_data[41]; repair/hold/clock cells 5,752/1,727/941; partition inputs least 3.1 ps left (reset)"
eco-test-3,2026-12-27,790bc14,kvsu,eco-route,,,,,,,,"make eco with the test change on release 1.5's routed 1.125 GHz top (run release-1.5b, DEF 031cce14): plans 1 to 4 not equal, plan 5 proved (9 counterexamples); 4 spares; 20 nets touched, 5 with branches; 0 markers; 76 nets changed (56 moved); all 8 ECO cases fail as they should; netlist benches, eco-checks and sign-off not run"
coupling-levels-4,2026-12-27,24f4883,kvsu_1250,coupling,32.5,,11.5,,,,,"make coupling-levels on release-1.5b's 1.25 GHz layouts at 800 ps: setup +30.4 alone +32.5 merged, hold +11.7 alone +11.5 merged (router's extraction); largest loss 15.6 ps at a read station register whose group keeps 242.7 ps; no miss"
mend-1,2026-12-27,691f8ad,kvsu,rtl,,,,,,,,"the three faults of release 1.5 shown on its RTL: bench fails reset_response (a_response_reset: bvalid 1, rvalid 1 after an axi_clk edge with axi_rst_n low), reset_both and reset_sweep; queue bench fails cases a, d and e (gaps 2^31 - 1 to 2^31 + 1); shift endpoint search fails with the scan enable held (5,446 endpoints); all pass on the mended RTL"
release-1.6,2026-12-28,691f8ad,kvsu_bank,signoff,86.0,0.0,12.0,,0,,18208,"release 1.6, 1.125 GHz: SIGNOFF PASS (28 passed); the layout of release 1.5 bit for bit"
release-1.6,2026-12-28,691f8ad,kvsu,signoff,90.6,0.0,6.5,,0,4576,30543,"release 1.6, 1.125 GHz, signed off: SIGNOFF PASS (29 passed); flat func +84.2/+6.5 shift +923.9/+6.5 ps; own checks 8 of 8 (skew 23.1 ps); power 297.07 mW; drop 1.998%; SLVT 4.1%; clock means 2.4/10.0 ps; coupling bound +24.6/-7.9 ps; crossing hold 52.2/23.1 ps; repair/hold/clock cells 5,569/3,703/944; partition scan inputs -6.3 ps"
release-1.6,2026-12-28,691f8ad,kvsu_bank_1250,signoff,34.6,0.0,8.2,,0,,19818,"release 1.6, 1.25 GHz: SIGNOFF PASS (28 passed); the layout of release 1.5 bit for bit"
release-1.6,2026-12-28,691f8ad,kvsu_1250,signoff,36.0,0.0,10.9,,0,,32925,"release 1.6, 1.25 GHz, not signed off: SIGNOFF PASS (29 passed); flat func +20.4/-3.0 (six east stream outputs) shift +909.5/+1.7 ps; own checks 7 of 8 (abstract study: scan setup 24.3 ps over flat); power 330.94 mW (1.114x); drop 2.048%; SLVT 6.5%; clock means 1.3/14.1 ps; coupling bound +8.6/+4.6 ps; crossing hold 29.9/26.4 ps; repair/hold/clock cells 5,279/2,651/892; partition inputs -4.1 ps (reset)"
eco-test-4,2026-12-27,691f8ad,kvsu,eco-route,,,,,,,,"make eco with the test change on release 1.6's routed 1.125 GHz top (DEF 67528761): plan 1 not equal, plan 2 proved (2 counterexamples); 4 spares; 20 nets touched, none with branches; 0 markers; 37 nets changed (17 moved); 7 of 8 ECO cases fail as they should, case-eco-splice could not run (no branch); netlist benches, eco-checks and sign-off not run"
growth-1,2026-12-28,0a4105a,kvsu_1250,route,,,,,,,,"experiment, not committed: CLOCK_GROWTH partitions 41.6/32.6 on release-1.6's placed 1.25 GHz top; routed partitions came 28.4 ps before clk (release-1.6: 25.4 after), pin latencies moved up to 50 ps between routings; stopped in the second routing pass; not signed off"
coupling-levels-5,2026-12-28,691f8ad,kvsu,coupling,79.7,,6.0,,,,,"make coupling-levels on release-1.6's layouts, both grades: 1.125 GHz setup +79.2 alone +79.7 merged, hold +6.0/+6.0, no miss; 1.25 GHz setup +20.9/+18.7, hold +2.0/+0.1, the hold loss of 1.9 ps at the east stream outputs whose flat hold already misses; largest loss 19.9 / 15.9 ps at a read station register with over 160 ps left (router's extraction)"
hold-budget-1,2026-12-28,c159e5b,kvsu,signoff-timing,90.5,0.0,11.0,,,,,"release-1.6's 1.125 GHz top from its global route, routed hold margin 12 ps and the partition inputs held to their budgets (uncommitted settings); partition inputs +7.2 ps, scan +15.2 ps; coupling bound -13.9 / -8.6 ps (a scan port's input buffer made a delay cell; held[19] without coupling); timing groups of sign-off only"
hold-budget-2,2026-12-28,c159e5b,kvsu,signoff-timing,79.3,0.0,10.9,,,,,"as hold-budget-1 with the budgets' drivers kept and the scan inputs' nets spaced before global routing (uncommitted); partition inputs +5.3 ps; coupling bound -9.5 / +7.7 ps (the append broadcast's setup with coupling doubled); timing groups of sign-off only"
hold-budget-3,2026-12-28,c159e5b,kvsu,signoff-timing,90.6,0.0,7.6,,,,,"release-1.6's global route, routed hold margin 6 ps, partition input budgets with drivers kept, hold without coupling held to 4 ps (the settings committed); partition inputs +7.4 ps, scan +15.7 ps; coupling bound +24.6 / +1.5 ps; clock means as release-1.6; DEF bbe1372a (08358d12 without comments); timing groups of sign-off only"
mends-eco-1,2026-12-28,97dc2c0,kvsu_1250,eco-route,-74.1,,11.9,,11344,,,"release 1.6 mends as an ECO on release 1.5's 1.25 GHz top (rebuilt bit for bit, DEF 81f8d966): metal plan refused (bresp[0]); logic plan 15 registers and 132 gate copies, 39 cells added, 44 removed; incremental route left 11,344 violations at the queue, repair began at -74.1 ps and its route grew past 41,000 violations; stopped; not signed off"
eco-test-5,2026-12-28,e0ce018,kvsu,eco-route,,,,,0,,,"make eco with the test change on the 1.125 GHz top of run hold-budget-3 (DEF 08358d12 without comments): plan 2 proved, 4 spares, 20 nets, no branch, 0 markers; the splice case's change (core_ready) proved at plan 2, 14 spares, 26 nets, branch_1; all eight ECO cases fail as they should"
release-1.7,2026-12-28,2788ec5,kvsu_bank,signoff,86.0,0.0,12.0,,0,,18208,"release 1.7, 1.125 GHz: SIGNOFF PASS (28 passed); release 1.6's layout bit for bit"
release-1.7,2026-12-28,2788ec5,kvsu,signoff,90.6,0.0,7.6,,0,,30553,"release 1.7, 1.125 GHz, signed off: SIGNOFF PASS (29 passed); flat func +84.2/+7.6 shift +923.9/+7.6 ps; own checks 8 of 8; partition inputs +7.4 ps (scan +15.7); coupling bound +24.6/+1.5 ps; clock means 2.4/10.0 ps; power 297.07 mW; drop 1.998%; SLVT 4.1%; repair/hold/clock cells 5,569/3,713/944; top DEF bbe1372a"
release-1.7,2026-12-28,2788ec5,kvsu_bank_1250,signoff,34.6,0.0,8.2,,0,,19818,"release 1.7, 1.25 GHz: SIGNOFF PASS (28 passed); release 1.6's layout bit for bit"
release-1.7,2026-12-28,2788ec5,kvsu_1250,signoff,36.0,0.0,10.9,,0,,32925,"release 1.7, 1.25 GHz, not signed off: SIGNOFF PASS (29 passed); release 1.6's layout bit for bit (DEF 178ff62a) and its figures: flat func +20.4/-3.0 shift +909.5/+1.7 ps; own checks 7 of 8 (abstract study); partition inputs -4.1 ps; clock means 1.3/14.1 ps; coupling bound +8.6/+4.6 ps"
steps-1,2026-12-28,9a72766,kvsu_1250,route,28.9,,3.4,,,,,"working tree with flow/kvsu_1250/clock_steps.tcl (as in f8245e1) from release 1.7's global route: clk_partition_delay_1 taken out in both passes; partitions 396.6/266.0 ps against clk 384.9/252.7 (trim's extraction); signoff --only timing 8 passed; flat func +28.9/+3.4 shift +907.7/+8.0 ps; partition inputs +5.3 ps at worst; abstract scan paths 12.6/9.0 ps; clock means 14.7 ps at FF"
steps-2,2026-12-28,9a72766,kvsu_1250,route,28.5,,1.5,,,,,"steps-1 with HOLD_BUDGET_MARGIN 10, COUPLING_HOLD_MARGIN 4 and a first output budget (difference of means, 10.9 ps, which the repair met already); flat func +28.5/+1.5 shift +908.0/+6.3 ps; partition inputs +6.6 ps at worst; clock means 12.6 ps at FF"
release-1.8,2026-12-28,90ad52b,kvsu_bank,signoff,,,,,0,,,"release 1.8, 1.125 GHz: SIGNOFF PASS (28 passed); release 1.7's layout bit for bit"
release-1.8,2026-12-28,90ad52b,kvsu,signoff,,,,,0,,,"release 1.8, 1.125 GHz, signed off: SIGNOFF PASS (29 passed); release 1.7's layout bit for bit (DEF bbe1372a); flat func +84.2/+7.6 shift +923.9/+7.6 ps; own checks 8 of 8"
release-1.8,2026-12-28,90ad52b,kvsu_bank_1250,signoff,,,,,0,,,"release 1.8, 1.25 GHz: SIGNOFF PASS (28 passed); release 1.7's layout bit for bit"
release-1.8,2026-12-28,b48146c,kvsu_1250,signoff,,,,,,,,"release 1.8, 1.25 GHz, not signed off: electrical fails (23 port buffers over 320 ps in shift, 372.6 ps); top from its route stage at b48146c (DEF 8afef33c); flat func +30.7/+11.1 shift +909.5/+11.1 ps; partition inputs +8.0 ps at worst; clock means 4.6/17.4 ps"
steps-3,2026-12-28,e586a0c,kvsu_1250,route,27.2,,3.3,,,,,"the output budget's repair under the shift load (10 fF, 305 ps): outputs' edges in shift 177.1 ps at worst on the flow's extraction (release-1.8: 23 over); signoff --only timing 8 passed; flat func +27.2/+3.3 shift +908.1/+8.6 ps"
