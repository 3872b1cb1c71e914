==================================================
R13: make signoff from a clean checkout (c1c62f1)
==================================================

R13 is one ``make signoff`` from a clean checkout of commit c1c62f1: a fresh
clone with an empty build folder, every stage from synthesis to GDS with the
ECO stage, then the whole sign-off run beside the project's own checks. It
started at 04:56 (UTC, 2026-12-21) and reached the GDS 217 minutes later.
Every stage ran with its thread count fixed (flow/settings.mk).

It is not release 1.0, for two reasons, both found in this run:

- The sign-off step of ``make signoff`` was killed by the kernel's
  out-of-memory killer 38 minutes in (its process held 13.9 GB), because a
  second whole sign-off run (``signoff run --record`` on the same build, 14
  GB and its DRC and LVS tools) and ``make views`` ran beside it on the
  48 GB machine. ``make signoff`` therefore failed. Its own checks all ran
  and passed. The second run completed and is the sign-off record of R13.
- That run's LVS found 50 opens. The ECO stage's shift session
  (flow/eco_shift.tcl) added 50 cells without global routes for their
  nets, and the func session, which routes every wire again from the global
  routes, left those nets unrouted. The flow now routes the shift session's
  changes globally and stops when a net has none, and the final stage stops
  on any net that its extraction finds in pieces.

Release 1.0 therefore waits for the next clean ``make signoff``.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes from the start
     - Figures (slow corner, maximum RC, 5% derates)
   * - Synthesis
     - 4
     - 130,784 cells, 19,993 flops (buffers, ties and SRAMs aside)
   * - Floorplan, power grid
     - 8
     - fixed outline, die 2850.36 x 2196.18 um, 52.9% at floorplan
   * - Global placement, scan chains
     - 18
     - eight chains of 2,493 to 2,500 flops; no domain's part of a chain
       ends on a synchronizer's first stage
   * - Placement
     - 24
     - WNS -0.266 ns, TNS -4.2 ns, 55.3%; 286 ports buffered or without a
       cell, none meeting logic unbuffered (the scan_in ports now buffered)
   * - Clock tree
     - 34
     - trunk, four gates at the hub, planned trees with channel sinks
       planned from their mouths; balanced 2.21 to 2.74 ns on placement
       estimates; WNS +0.010 ns after repair; shift: three stages on
       clk_adc's scan leg, hold +0.033 ns
   * - Global route
     - 43
     - no overflow (runs/r13/congestion.txt); seven clock nets of the bank
       tree left to the router
       without a channel buffer; WNS -0.382 ns on 81 endpoints after repair
       (front end: Farrow ``mu`` to ``sixth``, NCO ``trig_a`` to
       ``product_a``); 20 hold buffers
   * - Detailed route
     - 94
     - 59,126 violations to 0 in eight rounds, 50 minutes at 12 threads
   * - ECO, shift session
     - 99
     - extracted: shift hold -0.392 ns (runs/r13/eco_shift.txt); five
       stages on clk_adc's scan leg
       and one on clk_axi's (means 2.48 and 2.53 ns against clk_core's
       2.62 ns), then hold repair: +0.033 ns, 50 cells
   * - ECO, func session
     - 213
     - extracted before repair: WNS -0.319 ns on 7 endpoints (the tap
       store's ``tap_rsp_valid`` into ``u_eq.w_im[2]``); repair_design 18
       buffers, setup repair to +0.017 ns, 5 hold buffers; every wire routed
       again (0 violations in six rounds); 61 nets over the antenna ratio,
       three rounds of repair (104, 7 and 1 diodes) to 0
   * - Final, GDS
     - 217
     - WNS +0.144 ns, TNS 0 (the flow's extraction at sign-off's RC,
       runs/r13/worst_setup.txt); 57.4% final

Clock tree, routed
==================

``make clock_report`` on the final database (runs/r13/clock.rpt) meets all
13 targets: the trunk reaches every gate at 0.680 ns (1.1 ns) with the
gates 0.001 ns apart (0.2 ns); clk_core insertion is 1.999 to 2.590 ns
(2.7 ns) and the skew over all 19,457 flops and SRAM clock pins 0.591 ns
(0.6 ns); each region's skew is 0.136 to 0.466 ns; clk_axi is 0.141 ns from
clk_core at the crossing flops (0.3 ns); clk_adc takes 1.002 to 1.023 ns
with 0.021 ns of skew (1.5 and 0.5 ns). R12's bank and mem sinks in the SRAM
channels, 3.45 and 3.40 ns behind five channel buffers, now come at 2.59
and 2.26 ns at most. The skew over all sinks has 9 ps to spare.

Own checks
==========

``make signoff`` ran the project's own checks beside its sign-off step, and
each passed:

- scan_shift: eight chains, 19,993 flops, 5,016 shift cycles, no flop or
  scan_out bit wrong (127 s);
- reset_x: no control output unknown after reset;
- utilization: 52.9% at floorplan, 57.3% final (cell area +11.0% since the
  floorplan);
- power_ratio: 12.21%, 28.2 mW idle against 230.9 mW busy, standard cells
  at the typical corner (runs/r13/power.txt, 1,416 s);
- clock_report: 0 of 13 targets missed.

Sign-off
========

The sign-off step of ``make signoff`` (``signoff run -j 10``) was killed by
the kernel's out-of-memory killer after 38 minutes, when it had passed lock,
design, bench, size, structure, coverage, equiv, placement, gatesim and
mutants, and had failed antenna and crossings only because their pending
rows no longer had anything to hold. A second whole run, ``signoff run
--record -j 4`` on the same build from a second checkout of c1c62f1, had
been started beside it together with ``make views``; the two sign-off runs
and their DRC and LVS tools needed more than the machine's 48 GB. The
second run completed (105 minutes) and wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - Record run of R13
   * - lock, design, size, structure, bench (18 of 18), coverage, equiv, grid, placement, gatesim (24 of 24), drc (3 of 3), power (252.9 mW at full load), mutants, corners, macros, ir (0.15% on VDD, 0.08% on VSS), exceptions, constrained, clocks, sdc, goals (die 6,259,913 um2)
     - pass (21 checks)
   * - slack
     - every setup and hold item passes in both modes at every corner (setup +0.144 ns, hold +0.026 ns); fails only because its pending row held nothing
   * - antenna, crossings
     - pass their items; fail only because their pending rows held nothing
   * - lvs
     - fails: 50 opens
   * - routing
     - fails: the same 50 nets open, each from a hold delay cell of the shift session
   * - parasitics
     - fails: 51 loaded nets without whole parasitics at every corner
   * - electrical
     - open: 45 pins over the slew limit in each mode (worst 2.739 ns against 2.507)
   * - rtl
     - fails (see below); passed when run again alone
   * - record
     - not compared: the run wrote its 18 figures to runs/signoff.csv
   * - frozen, rebuilt, levels, faults
     - not applicable
   * - verdict
     - SIGNOFF FAIL

The rtl check failed in the record run (2,257 registers unmatched, 6
differing, 197 SRAM inputs unmatched, mostly in u_fe.u_rrc), after reading
the RTL a second way (read_slang-optimised) that R12's passing run had not
needed. Run again alone on the same build and commit (``signoff run --only
rtl``, with nothing beside it), it passed, with 958 of 63,390 compare points
resting on random cycles as before. The RTL has not changed since R12. The
failure came with the memory pressure of two sign-off runs side by side; it
is not given a pending row, and the next whole run decides.

Pending rows that held nothing any more (slack, antenna, crossings and the
two clock rows) are taken out of signoff/pending; the rows now in it are
R13's. ``signoff run --release`` was not run: it needs a record taken in a
run of its own first (it stops with an error when given ``--record``), and
the release bars could not pass with open items anyway.

Views
=====

``make views`` on R13's final database wrote every view and passed its file
checks (VIEWS PASS, including the fall of clk_core's insertion from slow to
fast in the models) and the abstract's read-back. The func and shift
read-backs stopped on the opens: the views' extraction finds one net in
pieces and 50 loaded nets without wires, which the read-back takes as a
fault. ``make pin_table`` wrote doc/pin_table.rst from R13's final database;
the pins are those of R12, as the floorplan places them.

Checks seen failing on a bad input
==================================

- flow/final.tcl's new open-net check, run on R13's ECO database: it stops
  with 1 net in pieces and 50 loaded nets without wires.
- flow/eco_shift.tcl's new global-route check, counted on R13's shift
  database: 50 loaded nets without a global route; with the change, the
  shift session on R13's routed database leaves none.
- views_check's new model check, on a copy of the views whose fast model is
  the slow one: it fails with "clk_core insertion does not fall".

Still open
==========

- The flow with the ECO fix has not run: the next clean ``make signoff``
  (about 5 hours, sign-off alone, no second run beside it) decides lvs,
  parasitics and the views' read-backs.
- electrical: scan_mode's net, unbuffered because the flow held it by case
  analysis, and a few gates, most likely behind it (not traced). The flow
  now buffers scan_mode at its port and releases it for repair_design
  (commit b8c3edb); on R13's global placement that gives 0 electrical misses
  at placement against 11, and the later stages have not run with it.
- Release 1.0 and ``signoff run --release``.
