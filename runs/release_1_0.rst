==========================================================
Release 1.0: make signoff with the release bars (R15)
==========================================================

Release 1.0 is commit 3be849a. Run R15 is one ``make signoff
SIGNOFF_FLAGS=--release`` on it from a clean checkout: a fresh clone with an
empty build folder, every stage from synthesis to GDS with the ECO stage,
then the whole sign-off run with the release bars beside the project's own
checks. It started at 16:38 (UTC, 2026-12-21), reached the GDS at 20:27
(229 minutes) and ended at 21:32 with exit status 0 (294 minutes). Every stage ran with its thread count
fixed (flow/settings.mk), and each stage up to the route gave the same
figures as R14, which ran the same flow on 79b5ecf.

Sign-off gave SIGNOFF PASS with the release bars, and the project's own
checks all passed, so release 1.0 is signed off. signoff/pending is empty.

The one change of the flow since R14 is in the ECO stage. R14's sign-off
failed its electrical check on slew 2 to 20% over the limit at seven pins
and capacitance 8% over at one (runs/make_signoff_r14.rst). The ECO stage
repairs slew and capacitance on the extracted wires of the route stage, and
then routes every wire again and adds antenna diodes, which lengthened those
nets. Its repair_design now works to 20% below each limit
(ECO_SLEW_MARGIN, ECO_CAP_MARGIN). It found 40 slew, 7 fanout and 6
capacitance violations against the tightened limits and inserted 53 buffers
where R14 inserted 18, and the final stage's own report lists no slew or
capacitance violator (runs/r15/electrical.txt).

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
     - 10
     - fixed outline, die 2850.36 x 2196.18 um, 52.9% at floorplan
   * - Global placement, scan chains
     - 20
     - eight chains of 2,493 to 2,500 flops
   * - Placement
     - 25
     - WNS -0.266 ns, TNS -4.2 ns, 55.3%; 287 ports buffered or without a
       cell, none meeting logic unbuffered
   * - Clock tree
     - 33
     - WNS +0.010 ns after repair
   * - Global route
     - 42
     - no overflow, 23.35% of the routing resource
       (runs/r15/congestion.txt); WNS -0.379 ns, TNS -14.1 ns after repair
   * - Detailed route
     - 99
     - 0 violations, 49 minutes at 12 threads, with the CI run of the same
       commit beside it for its first half
   * - ECO, shift session
     - 103
     - extracted: shift hold -0.374 ns; six stages on clk_adc's scan leg
       and one on clk_axi's, then hold repair to +0.031 ns, 39 cells
       (runs/r15/eco_shift.txt)
   * - ECO, func session
     - 226
     - extracted before repair: WNS -0.384 ns on 4 endpoints; repair_design
       53 buffers at 20% margin, setup repair to +0.220 ns, 13 hold
       buffers; every wire routed again (0 violations); 68 nets over the
       antenna ratio, then 5, 1 and 0 after three rounds of diodes (120, 8
       and 1) (runs/r15/eco.txt)
   * - Final, GDS
     - 229
     - WNS +0.210 ns, TNS 0 (the flow's extraction at sign-off's RC,
       runs/r15/worst_setup.txt); every loaded net extracted whole, no
       driver partly annotated; 57.4% final

The func session took 123 minutes, of which the full route took about 60 and
the three antenna rounds about 50.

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
       bit wrong (175 s)
   * - reset_x
     - no control output unknown after reset (resets released by 51.1 ns,
       400 clk_core cycles with idle inputs)
   * - utilization
     - 52.9% at floorplan, 57.3% final (cell area +11.0% since the
       floorplan)
   * - power_ratio
     - 12.16%, 28.2 mW idle against 231.9 mW at full load, standard cells
       at the typical corner (runs/r15/power.txt, 1,528 s)
   * - clock_report
     - 0 of 19 limits missed (runs/r15/clock.rpt): trunk 0.658 ns to each
       gate, clk_core 1.969 to 2.548 ns with 0.579 ns of skew over all
       sinks, clk_axi 0.141 ns from clk_core, clk_adc 0.987 to 1.006 ns

Sign-off
========

``signoff run -j 10 --release``, started by ``make signoff`` at the GDS, took
65 minutes (runs/r15/signoff.txt):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 2455 s
   PASS  slack        30 of 30 items passed, 2463 s
   PASS  routing      6 of 6 items passed, 3866 s
   SIGNOFF PASS brx_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - R14
     - R15
   * - electrical
     - 15 of 19, slew 0.717 ns at u_taps2.u_macro/A_MEN against 0.595,
       capacitance 324.2 fF at coef_addr[1]_reg/Q against 300
     - 19 of 19, worst slew 0.530 ns at u_taps0.u_macro/A_DIN[30] against
       0.595, worst capacitance 261.3 fF at taps_wdata[168]_reg/Q against
       300
   * - slack, setup, func, slow
     - passed
     - +0.210 ns (u_fe.u_farrow.mu[1]_reg to u_fe.u_farrow.sixth[10]_reg)
   * - slack, hold, worst of both modes
     - passed
     - +0.018 ns at the fast corner (coef_wdata[14]_reg to
       u_coef1.u_macro/A_DIN[46])
   * - power, full load, typical corner
     - passed
     - 252.9 mW, of which 21.1 mW in the SRAMs
   * - ir
     - not ended
     - 0.156% on VDD, 0.080% on VSS (limit 3%)
   * - drc, lvs
     - 3 of 3, 12 of 12
     - 3 of 3, 12 of 12 (882,010 instances, 173,715 nets, 293 ports)
   * - routing, macros, goals, record
     - not ended
     - 6 of 6, 15 of 15, 2 of 2, 20 of 20

Every other check passed as in R14. The notes of the run say what it left
out: the kit's extra DRC rules are not run at a release of over 10,000
cells, density is not checked, the SRAMs are black boxes to LVS and DRC,
957 of 63,390 compare points of the rtl check rest on 20,000 random cycles,
equivalence is compared with scan_en and scan_mode at 0, and power leaves
out glitches. The mutant check passed with three survivors in control
logic (93 and 107 in lms_equalizer, 110 in fft32_real). The bench commit
after the release catches 107 and gives the case for the other two
(runs/bench_integration.rst, "Survivors 93, 107 and 110").

The figures that sign-off records in runs/signoff.csv were written by R13's
record run, and R15's lie within the record check's bounds (setup 0.210
against 0.144 recorded, hold 0.018 against 0.026, power 252.93 against
252.88 mW). A later ``signoff run signoff/brx_slice.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` on R15's
build, from a checkout of beea17c, passed those eight checks and wrote
R15's 18 figures there (setup 0.2097 ns, hold 0.0179 ns, 252.926 mW, wire
length 8,045,510 um, cell area 2,760,260 um2).

Views
=====

``make views`` ran on R15's final database beside the sign-off run and
passed. It wrote every view in build/views, each file check passed, and the
abstract, func and shift read-backs passed. Read back on the netlist, the
SPEF and the written SDC, the worst setup and hold slack of each mode at
each corner equalled the database's to 0.1 ps (func slow +0.2097 and
+0.1258 ns, shift fast +19.1456 and +0.0180 ns). Each timing model was
written in a session with its corner alone, and clk_core's insertion falls
from 1.87 to 2.43 ns (slow) to 0.82 to 1.14 ns (fast). doc/integration.rst
lists the views and their figures, and ``make pin_table`` wrote
doc/pin_table.rst from the same database.

Open
====

- The pin placement is offered to the MAC and chip-top owners, and neither
  has accepted it.
- Two control mutants survive and are argued equivalent, not proved (93,
  and 110 under the plan's lead-time rule).
- Two findings of the bench stretch for mutant 107 are open (RV6 and RV7 in
  the design review findings). A burst whose symbol instants slip far
  behind its grant can leave a fifth queued burst without a place, and one
  that slips past its scheduler window waits for samples after the bank
  clock has stopped.
- The stretch for mutant 107 has not been run on the netlists, since it
  came after the release commit.
