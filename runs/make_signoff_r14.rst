=====================================================
R14: make signoff from a clean checkout (79b5ecf)
=====================================================

R14 is one ``make signoff`` on commit 79b5ecf from a clean checkout: a fresh
clone with an empty build folder, every stage from synthesis to GDS with the
ECO stage, then the whole sign-off run beside the project's own checks. It
started at 11:12 (UTC, 2026-12-21) and reached the GDS at 15:04 (232
minutes). Every stage ran with its thread count fixed (flow/settings.mk).

The machine that ran it was replaced at about 16:30, while the sign-off run
was still going, and its build folder went with it: the databases, the logs
and sign-off's report.json are lost. The figures below were read from the
logs and reports while the run went on, and the report excerpts under
runs/r14/ were copied from the build before the machine was replaced. A
release run (``signoff run --release``) and ``make views`` on R14's final
database had been started and were lost with it, unfinished.

R14 is therefore not release 1.0. Its one failing sign-off check,
electrical, set the fix that R15 carries (runs/release_1_0.rst).

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes from the start
     - Figures (slow corner, maximum RC, 5% derates)
   * - Synthesis
     - 3
     - 130,784 cells, 19,993 flops (buffers, ties and SRAMs aside)
   * - Floorplan, power grid
     - 6
     - fixed outline, die 2850.36 x 2196.18 um, 52.9% at floorplan
   * - Global placement, scan chains
     - 14
     - eight chains of 2,493 to 2,500 flops
   * - Placement
     - 20
     - WNS -0.266 ns, TNS -4.2 ns, 55.3%; 253 port buffers, scan_mode's
       among them; no slew, capacitance or fanout violator
   * - Clock tree
     - 27
     - WNS +0.010 ns after repair; shift: three stages on clk_adc's scan
       leg, hold +0.033 ns
   * - Global route
     - 37
     - no overflow (runs/r14/congestion.txt, 23% of the routing resource);
       WNS -0.379 ns after repair
   * - Detailed route
     - 83
     - 0 violations, 40 minutes at 12 threads
   * - ECO, shift session
     - 87
     - extracted: shift hold -0.374 ns; six stages on clk_adc's scan leg
       and one on clk_axi's, then hold repair to +0.031 ns, 39 cells, each
       net routed globally (runs/r14/eco_shift.txt)
   * - ECO, func session
     - 226
     - extracted before repair: WNS -0.384 ns on 4 endpoints; repair_design
       18 buffers, setup repair to +0.220 ns, 9 hold buffers; every wire
       routed again (0 violations); 58 nets over the antenna ratio, three
       rounds of repair (102 diodes, then one net, on a scan input's Metal2
       wire, that took two more rounds) to 0
   * - Final, GDS
     - 232
     - WNS +0.110 ns, TNS 0 (the flow's extraction at sign-off's RC,
       runs/r14/worst_setup.txt); every loaded net extracted whole; 57.4%
       final

The antenna rounds are most of the ECO stage's time: each round routes the
whole design again from its first pass (about 25 minutes here).

Own checks
==========

``make signoff`` ran the project's own checks on the final database beside
the sign-off run, and each passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan_shift
     - eight chains, 19,993 flops, 5,016 shift cycles, no flop or scan_out
       bit wrong (227 s)
   * - reset_x
     - no control output unknown after reset (resets released by 51.1 ns,
       400 clk_core cycles with idle inputs)
   * - utilization
     - 52.9% at floorplan, 57.3% final (cell area +11.0% since the
       floorplan)
   * - power_ratio
     - 12.21%, 28.2 mW idle against 230.9 mW at full load, standard cells
       at the typical corner (runs/r14/power.txt, 2,025 s)
   * - clock_report
     - 0 of 19 limits missed (runs/r14/clock.rpt)

Sign-off
========

``signoff run`` with 10 jobs, started by ``make signoff`` at the GDS. When
the machine was replaced these checks had ended:

- passed: lock, design, bench (18 of 18 runs), coverage, size, structure,
  antenna, equiv, crossings, mutants (its notes name three surviving
  mutants: 93 and 107 in lms_equalizer, 110 in fft32_real), gatesim
  (24 of 24), rtl (957 of 63,390 points on random cycles), power, lvs (12
  of 12), parasitics, slack (30 of 30), corners, placement, drc (3 of 3),
  exceptions, constrained, clocks (16 of 16), sdc (25 of 25), grid (7 of 7);
- failed: electrical, 15 of 19 items. Slew and capacitance failed in func
  and in shift at the slow corner (runs/r14/electrical.txt is the flow's
  own report of the same pins): slew on seven pins, u_taps2.u_macro/A_MEN
  0.717 ns against the SRAM pins' 0.595, A_REN and u_taps0's A_DIN[36] too,
  and two sg13g2_a221oi_1 outputs at 2.553 ns against their 2.507, each
  into 0.13 to 0.16 pF of routed wire; capacitance on coef_addr[1]_reg/Q,
  324.2 fF against 300;
- still running: routing, ir, macros, goals, faults, record and levels.

There is no verdict: the run did not end. With electrical failed, it could
have been no better than SIGNOFF FAIL.

Cause of the electrical misses
==============================

The ECO stage's repair_design runs on the wires of the route stage, and the
stage then routes every wire again and repairs antennas with diodes. The
new routes of these nets came out longer than the old ones, and nothing
repaired slew and capacitance after them. The misses are 2 to 20% over
their limits. R15's ECO stage repairs to 20% below each slew and
capacitance limit, so that the new routes and the diodes have that much
room.
