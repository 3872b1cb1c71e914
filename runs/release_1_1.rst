==================================================================
Release 1.1: functional ECO for slipping bursts (not yet released)
==================================================================

Release 1.1 fixes the two functional defects that release 1.0 shipped with
(design review findings RV6 and RV7), and three more that the review of the
change found, as an ECO on release 1.0's routed database. This record gives
what is done and what each part's runs showed. The ECO's layout run has not
finished and its configuration has not been signed off, so release 1.1 is
not released.

The change
==========

The RTL change is eco/rtl.patch, four files against release 1.0's RTL:

- fe_timing: the Gardner step is rounded, as the reference model rounds it,
  and each channel keeps its slip, the sum of its burst's steps, cleared at
  the burst's first on-time interpolant and held within 16 samples either
  way. That is four new 14-bit registers, and new next-state logic for the
  step register.
- chan_frontend, brx_slice, burst_scheduler: a burst that the front end
  still holds counts as near, so the bank clock runs until the burst has
  ended. That changes the next state of bank_hold and the four regional
  enables.

The bench changes are eco/tb_slip.patch, eco/tb_reset_long.patch and
eco/tb_lead_rule.patch. ``make eco_src`` applies every patch to a copy of
rtl/, tb/ and the design description under build/eco1/src, and ``make
eco_before`` applies all but the RTL's under build/eco1/before, which is
release 1.0's RTL with the new bench. rtl/, tb/ and the 1.0 flow are as
release 1.0 left them, and ``make signoff_1_0`` still builds and signs off
1.0. signoff/brx_slice_eco.toml is the ECO's configuration. It shares
signoff/brx_slice.common.toml and the locked limits with release 1.0's, and
``-D copy=before`` points it at the copy without the RTL patch.

The plan ("Front end", "Front-end burst queue", "Scheduler", "Regional clock
gates", "Known limits") and the interface specification ("Grants",
"Decision words", "Registers", "Requests that meet", "Resets") describe
release 1.1. The Gardner step of the RTL and of the model now agree, so the
model's acquisition figures stand for the RTL's timing loop.

Review
======

The changed plan was reviewed once, by a pass that read only the
specification and the changed plan. It worked the slip at each channel
width, mode changes and resets during a slipped burst, the queue at its full
depth, and the regional gates while a burst runs to the end of its window,
and found no fault in the slip arithmetic or the queue depth. It reported
five faults, which the design review findings keep as RV8 to RV12 with
their fixes and tests. RV8, a clk_adc reset that outlasts a burst's window,
was fixed in the design (a held burst counts as near). RV9 to RV12 were
fixed in the interface specification. The long clk_adc reset stretch then
found RV13, a promise of the interface that the RTL never kept, and the
kit's extra DRC rules found RV14 on release 1.0's GDS.

Bench before and after
======================

``signoff run signoff/brx_slice_eco.toml --only design,bench`` on 1.1's copy
and ``-D copy=before --only bench`` on 1.0's RTL with the same bench, on
commit e7031e1 with the three bench patches then in eco/ (build/bench_v3),
and again on 1.1 with eco/tb_lead_rule.patch added (build/bench_v4). The
twelve runs of release 1.0 stay twelve: grants, back_to_back and
modulations play the new cases slip_queue, slip_window and levels_edge after
their own (Release 1.1 bench: slip limit and windows).

.. list-table::
   :header-rows: 1

   * - Run (new check)
     - 1.0's RTL
     - 1.1
   * - grants (slip_queue, RV6)
     - fail: ``channel 0 burst 5: got 447e0000, expected start word
       427d0000 (expect_c0.hex word 10) (test grants, case slip_queue)``
     - pass
   * - back_to_back (slip_window, RV7)
     - fail: ``channel 0 burst 0: no end word by sample 14624, the close of
       its window, with words still owed on channel 0``
     - pass, end word 643 samples before the close
   * - silent_grant (slip stretches)
     - fail: ``slip stretch 0: channel 0 end words 18.7 samples apart, 240
       granted, so the first burst's last instant moved more than 16
       samples``
     - pass
   * - reset_adc (long clk_adc reset, RV8)
     - fail: ``long clk_adc reset: no end word on channel 2 within 10930 ns
       of the release``
     - pass, end word 979 ns after the release
   * - modulations (levels_edge, -3 and +3 dB, 64QAM, both widths)
     - pass
     - pass
   * - the other seven
     - pass
     - pass

On 1.1 design passed 14 of 14 items (12 runs) and bench 18 of 18. CI's run
of both configurations' function checks is under "CI" below.

Surviving mutants
=================

Control mutants 93 and 110 survive the bench of release 1.0. ``make
prove_mutants`` (Equivalence proofs of mutants 93, 110) proves 93
equivalent at lms_equalizer, with no input assumption. 110 is proved
equivalent at fft32_real only while the bank's frames start at least 21
cycles apart, and it is not equivalent at its unit otherwise. After every
wake the bank sends frames 17 or 18 cycles apart, so 110 rests on the
lead-time rule at the slice, which the bench now asserts at the MAC port
(eco/tb_lead_rule.patch). The target fails with a counterexample on a
mutant that the bench kills, for each unit. Mutant 107, which release 1.0's
slip stretches caught, passes every run on 1.1, since no burst can slip past
its guard any more. The mutant and coverage checks of the ECO's
configuration have not been run.

Extra DRC rules on release 1.0's GDS
====================================

``signoff run signoff/brx_slice_drc_extra.toml --only drc --out
build/signoff/drc_extra`` ran the kit's extra rules on R15's GDS, on one
core a deck. The decks that finished flagged 31 shapes, 21 under M3.d and
10 under M4.d (minimum metal area 0.144 um2), each the 0.6 by 0.2 um pin of
one of the 31 unread inputs with no wire joined to it (design review,
RV14). eco/pin_area.tcl adds a stub on the pin's layer to each such pin,
reaching 0.725 um in from the die edge, which makes each merged shape
0.145 um2 and leaves the pin shapes as they are. On a copy of R15's final
database it added 31 stubs, and the DEF written from it carries each in its
special wiring. The routing stage runs it last, so no development run has
used it yet.

ECO layout
==========

The layout stages are in eco/physical.mk, one script a stage, each saving
its database under build/eco1 and starting from the one before:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - Change list
     - eco/change_list.py
     - takes from the patched synthesis the fan-in cones of the registers
       that eco/registers.txt names, back to flop outputs, ports, SRAM
       outputs and ties, and maps their inputs to release 1.0's netlist
   * - Placement
     - eco/place.tcl
     - removes the old cones, adds the new cells, nets and scan flops,
       clocks the new flops from new leaf buffers below the fe region's
       gate, inserts them into the scan chains, and places the new cells
       with every release 1.0 cell fixed
   * - Routing
     - eco/route.tcl, eco/shift.tcl
     - routes the changed nets on release 1.0's kept wires, repairs only
       the new logic and the nets that the change touched on extracted
       wires, then shift-mode hold, antennas, fill, and the metal stubs of
       eco/pin_area.tcl at the unread input pins
   * - Final
     - flow/final.tcl, eco/reports.tcl, flow/gds.sh,
       eco/change_report.tcl
     - the final database, netlist, SPEF, reports of both modes, GDS and
       the change report

The development runs took release 1.0's final database from R15's build.
Their change list and placement gave these figures:

.. code-block:: text

   changed registers 72: 16 in release 1.0, 56 new
   cone cells 1518 (synthesis buffers passed through), 5521 pins
   boundary nets changed 67, pin 301
   old cones: 646 cells and 641 nets removed
   1084 leaves below u_cg_fe.u_gate, mean sink arrivals 2.104 to 2.245 ns
   1741 cells added, 646 removed, 2153 nets to route, 7 new clock leaves

The new cells were placed with every release 1.0 cell fixed, so no placed
cell of 1.0 moved. The 56 new flops went into chains 2 and 3, 28 each,
which leaves the chains 2,493 to 2,529 long where release 1.0's were 2,493
to 2,502. That is less balanced than the plan asks, and is open.

The first routing run routed the 2,153 changed nets on release 1.0's kept
wires in about 35 minutes at 12 threads and ended with no router
violation. No wire of release 1.0 had to be routed again for the router's
read-back fault on the SRAM pins (DRT-1010). Its first extraction then gave
a worst setup slack of -44.663 ns and a worst hold slack of -0.004 ns, far
from any real path of a 7.299 ns clock, and the stage stopped on a script
error before its repair. The cause of that slack was not found before this
record. A later run, with the placement and routing stages as committed in
3f9e4a2 but before the pin stubs, again routed the changed nets to no
violation (9,181 violations after the first pass, 0 after about 50
minutes) and again gave a worst setup slack of -50.531 ns and a worst hold
slack of -0.004 ns at its first extraction. The causes, found after
that run:

- The patched step path does not fit the clock. At synthesis, with no
  wires, the step register's input arrives at 12.2 ns against 6.4 ns in
  release 1.0 and a period of 7.299 ns, because the rounding, the step
  limit, the slip sum and its limit and the final difference all sit in one
  cycle. Layout repair cannot close that, and fe_timing needs a pipeline
  stage, which changes the RTL patch and the plan's stage delays.
- Around the new cone the changed nets detour, reaching 0.2 to 0.3 pF and
  slews of 3 to 6 ns. The cone needs placing where there is routing room.
- The detailed route also routed 874 of release 1.0's nets again, 142 of
  them clock nets, which left 34 opens and 60 Metal4 and Metal5 minimum-area
  violations on them and raised the clk_core skew to 0.605 ns against 0.6.
  Release 1.0's clock nets must be held while the changed nets are routed.
- 35 nets were over the antenna ratio before repair, and fast-corner hold
  was -0.004 ns at u_bank.pending_time[3]_reg/SCD.

On the stage-2 netlist and on a trial of the final stages, equiv passed 6 of
6 items, and structure, placement, scan_shift (20,049 flops, 8 chains) and
utilization (57.6%) passed. The 56 new flops went into chains 2 and 3
because only those pass the front end, a spread of 1.4% between chains. No ECO database has yet reached the final
stage, so there is no GDS, no change report and no figure of the routed
ECO.

Sign-off and own checks
=======================

Not run. signoff/brx_slice_eco.toml has no [frozen] table yet, because its
except list must name what the ECO's final database changes, and its goals
on the frozen figures (cells added, removed and moved, nets rerouted) are
to be set from the change list before the run that is judged. From the
figures above they would be about 1,741 cells added, 646 removed, none of
release 1.0's moved, and 2,153 nets routed. The own checks have make
targets (``make eco_checks``), and reset_x alone has run, on the patched
RTL, where it passed. The extra DRC rules have not run on a 1.1 GDS.

CI
==

``.ci/run`` on a clean clone with an empty HOME exited 0 in 1,549 s on
3b8899d and in 1,564 s on 3f9e4a2, the last commit before this record's
that changed anything but documents. It ran both configurations' function checks (1.0: lock not
applicable outside the project, design, bench 18 of 18 items, coverage,
mutants; 1.1: design with 12 runs, bench 18 of 18 items), the flow through
global placement, the placed-design check and the early sign-off.

Open
====

- The ECO's layout run through to GDS, its sign-off with the release bars,
  the own checks on its database, the [frozen] table and its goals.
- The release run: ``make signoff SIGNOFF_FLAGS=--release`` from a clean
  checkout builds 1.0 to its final database (229 minutes on R15), the ECO
  and the sign-off. Sign-off took 65 minutes on R15, so the ECO's stages
  must take well under an hour for the run to end within six hours of a
  session's start.
- ``signoff run signoff/brx_slice_eco.toml --record`` on that run's build.
- The hand-off views of 1.1, and doc/integration.rst on which of them
  changed.
- Scan chain balance after the ECO (chains 2 and 3 are 28 flops longer).
- Mutant 107 survives 1.1's bench with no proof, and 110 is proved only
  under the frame spacing that the lead-time rule gives at the slice.
- The kit's extra rules on a 1.1 GDS, to see RV14's stubs clear M3.d and
  M4.d.
