====
Runs
====

One row for each run that decided something. Commits are those of this
repository. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and
0.22 ns of setup uncertainty, ideal clocks before the tree. Records with the
tool lines and the diagnosis are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - R0
     - 9198ad1, then a218f97
     - model: 64QAM MER with equal-density neighbours, 35.3 dB (3.2 MHz) and 36.1 dB (1.6 MHz) first; 35.6 and 36.4 dB with the loop settings the RTL now runs
     -
     -
     -
     -
     -
     -
     - doc/plan.rst, model/check_mer.py
   * - R1
     - 7674f72
     - synthesis, CHANNELS 4 and 5: 106,252 and 115,599 cells
     -
     -
     -
     -
     -
     - 2.28 mm2 of cells after scan swap
     - first_synthesis.rst
   * - R2
     - 7674f72
     - detailed placement, eight scan chains
     - -3.111
     - -8,282
     - not run
     - not run
     - not run
     - core 2760.0 x 2124.4 um, 54.1%
     - first_synthesis.rst
   * - R3
     - 8f79499
     - bench, eleven runs: 11 pass after the stamp calibration and the bank hold
     -
     -
     -
     -
     -
     -
     - bench_integration.rst
   * - R4
     - f466804
     - bench, coverage, mutants: pass, pass, 25 of 30 (83%)
     -
     -
     -
     -
     -
     -
     - bench_integration.rst
   * - R5
     - d6a34b6, 7ac8686
     - model acquisition sweep, 64QAM over -3 to +3 dB and 24 phases: 406 of 624 bursts fail as first built, 0 of 624 with the main-tap start
     -
     -
     -
     -
     -
     -
     - acquisition.rst, model/check_acquisition.py
   * - R6
     - 75e998d
     - bench, mutants: pass, 26 of 30 (86.7%) over all modules and 14 of 20 (70%) in control
     -
     -
     -
     -
     -
     -
     - bench_integration.rst
   * - R7
     - e362d39 RTL, 036039c flow
     - trial netlist: placement, trunk and trees, global route with overflow, detailed route, GDS, whole sign-off
     - -3.809 placed, -3.475 after the tree
     - -12,938, -14,145
     - 578 buffers after the tree
     - 6,149
     - 286 markers, 30 LVS shorts
     - core 2747.5 x 2113.0 um, 55.9% after the tree
     - full_pass_r7.rst
   * - R8
     - e362d39 RTL, 968a53c flow
     - placement with ABC's mapper and timing-driven placement, trial RTL
     - -0.632
     - -45.5
     - not run
     - not run
     - not run
     - 54.4%
     - placement_closure.rst
   * - R9
     - 020c3d4 (RTL frozen), 2caf3f1 flow
     - bench, coverage, mutants; placement; trunk and trees; global route
     - -0.292 placed, -0.634 after the tree
     - -4.196, -7.074
     - 1,340 buffers after the tree
     - see placement_closure.rst
     - not run
     - core 2832.5 x 2177.3 um, 54.2% placed
     - placement_closure.rst, rtl_freeze.rst
   * - E1 to E3
     - fe9a073 flow on R9's tree database
     - global route with buffers at the SRAM channels' open ends, three placements of the buffers
     -
     -
     -
     - 3,857, 4,420 and 7,024
     - not run
     -
     - routed_r10.rst
   * - R10
     - 020c3d4 RTL, 22d1f8d flow
     - synthesis to GDS with sized SRAM channels and no general logic in them; whole sign-off in both modes at every corner
     - -0.260 placed, -0.290 after the tree, -0.449 at global route, -0.461 signed (slow corner, max RC)
     - -3.9, -4.8, -31.4
     - 100 buffers at global route; signed -0.272 func, -3.147 shift
     - none
     - clean, no router violation, LVS clean
     - core 2827.2 x 2173.5 um, 56.4% final
     - routed_r10.rst, rtl_freeze.rst
   * - R11
     - 020c3d4 RTL, b379e66 flow (ECO stage on)
     - R10's routed database through the ECO stage: repair on extracted wires, every wire routed again; whole sign-off again
     - -0.206 final (nominal RC), -0.550 signed
     -
     - 257 ECO hold buffers; signed -0.002 func (1 endpoint), -3.176 shift
     - none
     - clean, no router violation, LVS clean
     - 56.5% final
     - eco_r11.rst
   * - C1 to C7
     - fa224cb flow (its trials) on R10's placement
     - the planned clock tree, tree stage alone, seven versions
     - -0.565 after the tree and its repair (C2, frozen RTL's register read and NCO paths)
     -
     - C2: +0.026 in shift after the scan-leg stages
     -
     -
     - clk_core insertion 2.33 to 2.75 ns, skew 0.42 ns (C6)
     - clock_tree.rst
   * - R12
     - ce1ea89 RTL, dbc2426 flow (ECO stage off)
     - changed RTL with the planned clock tree, sign-off RC, port buffers and taps2 attached, synthesis to GDS; sign-off in six groups
     - -0.266 placed, +0.010 after the tree, -0.516 at global route, -0.774 final (max RC), -0.774 signed
     - -4.2, 0.0, -16.5, -4.5
     - 504 buffers after the tree, 129 at global route; signed -0.119 func, -0.461 shift
     - none
     - no router violation; DRC and LVS clean
     - 52.9% at floorplan, 57.4% final
     - routed_r12.rst
   * - C8
     - 8633f03 flow (its trial) on R12's placement
     - the planned tree with channel sinks planned from their mouths and no channel buffers on clock nets, tree stage and global route
     - +0.010 after the tree, -0.405 at global route (front end)
     -
     - shift hold +0.033 after the scan-leg stages
     - none
     -
     - clk_core insertion 2.21 to 2.74 ns, skew 0.53 ns (placement estimates)
     - clock_tree.rst
   * - R13
     - c1c62f1, one make signoff from a clean checkout
     - synthesis to GDS with the ECO stage (shift session first), own checks; make's sign-off step killed by the out-of-memory killer; whole sign-off in a record run of its own on the same build
     - -0.266 placed, +0.010 after the tree, -0.382 at global route, -0.319 extracted before the ECO, +0.144 final (max RC); sign-off's slack items all pass
     - -4.2, 0.0, -13.4, -1.1, 0.0
     - 20 buffers at global route, 50 cells in the ECO's shift session, 5 in its func session; func and shift +0.026 ns at worst
     - none
     - no router violation, DRC clean; LVS 50 opens (nets of the shift session's cells left unrouted)
     - 52.9% at floorplan, 57.4% final
     - signoff_r13.rst
   * - R14
     - 79b5ecf, one make signoff from a clean checkout
     - synthesis to GDS with the ECO stage, own checks all passed; the machine was replaced during the sign-off run, and the build went with it before the verdict
     - -0.266 placed, +0.010 after the tree, -0.379 at global route, -0.384 extracted before the ECO, +0.110 final (max RC); sign-off's slack items all pass
     - -4.2, 0.0, -14.1, not kept, 0.0
     - 39 cells in the ECO's shift session (shift hold -0.374 to +0.031 ns), 9 hold buffers in its func session
     - none (23% of the routing resource)
     - no router violation; sign-off's drc and lvs pass; antenna 58 nets to 0 in three rounds; electrical fails 15 of 19 (slew and capacitance 2 to 20% over, after the ECO's full route and diodes)
     - 52.9% at floorplan, 57.4% final
     - make_signoff_r14.rst
   * - R15
     - 3be849a (release 1.0), one make signoff SIGNOFF_FLAGS=--release from a clean checkout
     - synthesis to GDS with the ECO stage (repair_design at 20% slew and capacitance margin), sign-off with the release bars: SIGNOFF PASS; own checks all passed; 294 minutes
     - -0.266 placed, +0.010 after the tree, -0.379 at global route, -0.384 extracted before the ECO, +0.210 final (max RC); sign-off +0.210 setup, +0.018 hold
     - -4.2, 0.0, -14.1, -1.0, 0.0
     - 39 cells in the ECO's shift session (shift hold -0.374 to +0.031 ns), 13 hold buffers in its func session
     - none (23% of the routing resource)
     - no router violation; drc, lvs, antenna, electrical (19 of 19) pass; antenna 68 nets to 0 in three rounds
     - 52.9% at floorplan, 57.4% final
     - release_1_0.rst
   * - E1
     - ae1e755 ECO stages on release 1.0's final database (rebuilt by make from e3fb316, R15's figures)
     - ECO change list and placement (1,786 cells added, 653 removed, chains 8 x 2,512), routing of the changed nets with every release 1.0 net held; stopped after three passes
     - 6.23 ns on the step path at synthesis (+0.66 ideal)
     -
     - not run
     -
     - 13,794 router violations after three passes, mostly Metal2 shorts at new cells under release 1.0's wires
     -
     - release_1_1.rst
   * - E2
     - 0829966 as E1, routing with release 1.0's clock nets and nets with a rule held
     - routing of the changed nets; stopped after six passes
     -
     -
     - not run
     -
     - 3,062 router violations after six passes; 122 new cells under clock wires on Metal1 or Metal2
     -
     - release_1_1.rst
   * - E3
     - 2db5086 as E2, new cells placed clear of release 1.0's clock wires
     - ECO change list and placement as E1 with the new cells clear of release 1.0's clock wires (0 under them), routing of the changed nets; still running at the record
     -
     -
     - not run
     -
     - 2,694 router violations after nine passes (10,551 after the first); with only the 118 nets with a rule held, 2,746 after eight
     -
     - release_1_1.rst
   * - E4
     - 792d0ff stages with the routing session reading every net's guides (as committed in 1853bed), on E3's placed database
     - routing of the changed nets, then the first repair round; stopped in the repair round's routing session
     - -12.596 extracted after routing; -6.417 on the repair's own estimate after sizing
     -
     - +0.018
     -
     - no router violation after routing (8,941 after the first pass, 2,928 s), 959 release 1.0 nets moved; the repair round's session had 1.16 million at 80% of its first pass, since the extraction had reordered every wire
     -
     - release_1_1.rst
   * - E5
     - 1853bed, setup repair at placement, extraction in its own session
     - placement and routing; repair round stopped with RSZ-0074 in rebuffering
     - -1.123 placed (estimate, -4.514 before repair), -12.367 extracted after routing
     - -438.8 after the repair round's sizing (estimate)
     - +0.017
     -
     - no router violation (8,796 after the first pass, 2,164 s), 963 release 1.0 nets moved, 15 nets over the antenna ratio
     -
     - release_1_1.rst
   * - E5b
     - as E5 with the repair rounds only sizing, one round (ECO_ROUTE_SETUP_MOVES)
     - routing and one repair round's sizing; the round's routing session was stopped unfinished
     - -12.367 extracted after routing, -5.395 on the repair's estimate after sizing 125 cells
     -
     - +0.017
     -
     - no router violation after the first routing; the repair round's session had 12,596, 6,663, 5,648 and 5,012 after four passes
     -
     - release_1_1.rst
   * - E6
     - 7215bec step with a second extra cycle, new cells spread before legalization
     - placement and routing, one repair round; stopped in antenna repair (repair_antennas, signal 11)
     - -0.085 placed (estimate, -1.961 before repair), -0.038 extracted after routing
     -
     - +0.020
     -
     - no router violation, 672 release 1.0 nets moved, 12 nets over the antenna ratio
     -
     - release_1_1.rst
   * - E7
     - 3dcd83f isolation buffers for tight release 1.0 drivers, new leaves beside their branch drivers, own diode insertion
     - placement, routing, two rounds, antenna; stopped on fill placed twice
     - -0.315 placed (estimate), -0.489 extracted after routing, -0.451 after the repair round's sizing
     -
     - +0.020
     -
     - no router violation, 685 release 1.0 nets moved; antenna 14 nets to 0 in two rounds (21 diodes)
     -
     - release_1_1.rst
   * - E8
     - c0b62b8 buffers beside weak drivers of long critical nets, isolation buffers beside their drivers (clone, 4 placement and 8 routing threads)
     - placement, routing, one round (no change), antenna, shift, final, GDS and change report; sign-off with the release bars from that clone; own checks
     - +0.120 placed (estimate, -0.412 after the first repair), +0.011 extracted after routing
     -
     - +0.020
     -
     - no router violation, 694 release 1.0 nets moved; antenna 7 nets to 0 in one round; final +0.027 setup, +0.020 hold; sign-off with the release bars: 28 checks passed, SIGNOFF FAIL on goals (nets_rerouted 3,787 against 2,450) and record, both pending; own checks all passed
     -
     - release_1_1.rst
   * - E9
     - ffecfde, then bd4ecb6 from the closure stage on (clean clone, HOME empty, ECO at 4 placement and 8 routing threads)
     - release 1.0 to final, ECO placement, routing, antenna, shift, final (missed), then closure, final, GDS, change report and own checks; sign-off refused --release with --record
     - +0.120 placed, -0.011 extracted after routing, -0.010 final; +0.110 after the closure stage
     -
     - +0.020
     -
     - 1.0 final +0.210 as R15; 712 release 1.0 nets moved (E8: 694); two closure buffers on release 1.0 nets; own checks all passed, skew 0.596 against 0.60; not signed off
     -
     - release_1_1.rst
   * - R16
     - da999bc (clean clone)
     - release 1.2's first layout: synthesis 132,313 cells; placement, clock tree, global route; stopped in detailed routing once the clk_axi pairs missed and fix (c) changed
     - -0.232 placed; -0.031 clock tree; -0.442 global route
     -
     -
     - none
     -
     - clk_axi worst crossing pair 0.445 ns on the clock tree database (placement estimates)
     - release_1_2.rst
   * - T2
     - da999bc
     - trial synthesis at CHANNELS = 2: 110,352 cells, 15,606 flops
     -
     -
     -
     -
     -
     -
     - release_1_2.rst
   * - R17
     - a10fbf0 (clean clone), clock tree from c9b93e5, final from 56b3647
     - release 1.2's layout: synthesis 132,992 cells, 20,166 flops; placement, clock tree, global route, detailed route, ECO stage, final, GDS; own checks all passed; sign-off: DRC failed (one M2.b) and slack failed (setup -0.004 ns, hold -0.118 ns on one SRAM input), 22 other checks passed before this was recorded; not signed off
     - -0.235 placed (TNS -1.0); -0.029 clock tree; -0.283 global route (TNS -11.3); no setup violation on the extracted route; -0.004 final (one endpoint)
     - -0.004 final
     - +0.032 (ECO repair); shift +0.030
     - none, 23.86%
     - 0 after detailed route (65 minutes at 12 threads); 0 after the ECO stage's route and two antenna rounds
     - 55.9% placed, 58.0% after global route; clk_axi worst pair 0.122 ns on the clock tree database; 58.0% final; clk_axi worst pair 0.134 ns and clk_core skew 0.330 ns routed
     - release_1_2.rst
   * - R18
     - 2fdccd0 (empty build folder), second ECO round's route with the retry of the next commit
     - release 1.2's layout again: clk_adc root fanout split; ECO stage in two rounds routing only changed nets; final, GDS; own checks all passed; sign-off FAIL: 26 checks passed (slack 30 of 30, drc, electrical), routing, lvs and parasitics failed on three open clock tree nets and one short from the second ECO round; not signed off
     - -0.235 placed; -0.283 global route; +0.131 final
     - 0 final
     - met at sign-off (30 of 30 slack items)
     - none
     - 0 after route (26 minutes) and after each ECO round; sign-off DRC 3 of 3
     - 58.0% final; clk_axi worst pair 0.144 ns, clk_core skew 0.332 ns routed
     - release_1_2.rst
   * - R19
     - e8c7198 on R18's build (mend, final, GDS and sign-off redone)
     - release 1.2's layout: mend stage on R18's ECO database routed again three open clock tree nets and two nets with Via1 cuts 0.22 um apart, with the 118 nets of rule trunk; final, GDS; own checks all passed; SIGNOFF PASS, 29 checks passed; figures recorded in runs/signoff.csv
     - +0.139 final
     - 0 final
     - met at sign-off (30 of 30 slack items; hold +0.026)
     - none (R18's global route)
     - 0 after the mend stage's route; sign-off routing 7 of 7, DRC 3 of 3, LVS 12 of 12
     - 58.0% final; clk_axi worst pair 0.138 ns, clk_core skew 0.333 ns routed
     - release_1_2.rst
   * - R20
     - 0f0ceca (empty build folder), own checks at 5f2d1e5
     - release 1.2's layout with a diode beside each of the 3,050 pins at an SRAM's edge: every stage to GDS; own checks all passed; antenna on the GDS with the SRAMs' metal (make antenna_gds): no gate over a limit, one cell at 200.8 standing; sign-off FAIL: electrical 17 of 19 (hold64577/X 310.7 fF against 300), every other check passed
     - -0.235 placed; -0.029 clock tree; -0.283 global route (TNS -11.3); +0.107 final
     - 0 final
     - met at sign-off (30 of 30 slack items)
     - none, 23.92%
     - 0 after route (38 minutes) and after each ECO round and the mend stage; sign-off DRC 3 of 3, LVS 12 of 12
     - 58.3% after global route and final (diodes included); clk_axi worst pair 0.121 ns, clk_core skew 0.342 ns routed
     - release_1_2.rst
   * - R21
     - 63d4ae9 on R20's build (DRV, mend, final, GDS and sign-off redone)
     - release 1.2's layout: DRV stage on R20's ECO database buffered hold64577/X (310.7 fF against 300) with drv_buf_1 and routed 2 nets; mend stage routed again 33 nets of rule trunk that the DRV stage's route left in pieces, with all 118; final, GDS; own checks all passed; SIGNOFF PASS, 29 checks passed; figures recorded in runs/signoff.csv
     - +0.107 final
     - 0 final
     - met at sign-off (30 of 30 slack items; hold +0.019)
     - none (R20's global route)
     - 0 after the DRV and mend stages' routes; sign-off routing 6 of 6, DRC 3 of 3, LVS 12 of 12; electrical 19 of 19
     - 58.3% final (diodes included); clk_axi worst pair 0.121 ns, clk_core skew 0.342 ns routed
     - release_1_2.rst
