==================================================================
Release 1.1: functional ECO for slipping bursts (not yet released)
==================================================================

Release 1.1 fixes the two functional defects that release 1.0 shipped with
(design review findings RV6 and RV7), and three more that the review of the
change found, as an ECO on release 1.0's routed database. This record gives
what is done and what each part's runs showed. The ECO's routing stage now
routes the change without a violation, but the new logic misses the clock
by up to 12.4 ns on the extracted routes, and the configuration has not been
signed off, so release 1.1 is not released.

The change
==========

The RTL change is eco/rtl.patch, four files against release 1.0's RTL:

- fe_timing: the Gardner step is rounded, as the reference model rounds it,
  and each channel keeps its slip, the sum of its burst's steps, cleared at
  the burst's first on-time interpolant and held within 16 samples either
  way. The rounding and the slip's cut take one more pipeline cycle, so
  the step reaches the schedule 16 cycles after ``sel_valid`` instead of
  15 (plan, "Front end").
- chan_frontend, brx_slice, burst_scheduler: a burst that the front end
  still holds counts as near, so the bank clock runs until the burst has
  ended. That changes the next state of bank_hold and the four regional
  enables.

In the first version of the patch the rounding, the step limit, the slip
sum, its limit and the final difference sat in one cycle, and the step
register's input arrived at 12.2 ns at synthesis against the 7.299 ns
period (6.4 ns in release 1.0). The extra cycle forms ``2^(9 +
timing_gain) - 1 - e``, whose floor after the shift is the rounded step
with its sign already turned, together with the room between the slip and
the limit on each side, capped at 1023. The next cycle only shifts the step
and holds it within that room. An STA run of the synthesized netlist (ideal
clocks, slow corner, 0.22 ns uncertainty, ABC's buffers still in) gives:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Arrival (ns)
     - Slack (ns)
   * - u_fe.step_value
     - 6.23
     - +0.66
   * - u_fe.u_timing.slip
     - 5.99
     - +0.89
   * - u_fe.u_timing.turned_channel, turned_gain and the rest of the
       extra cycle
     - 3.53 at most
     - +3.35 at least

The patched synthesis has 132,474 cells and 20,096 flops (130,784 and
19,993 in release 1.0). The 103 new flops are the slip (56) and the extra
cycle (47).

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

The extra cycle came after that review, and a second pass of the same kind
worked it through: the step against the countdown of the next on-time
instant at each width, the slip's clear against a step still in flight,
the rounding formula for every error and gain, and the held room. It found
RV15, a pre-existing case in which a channel's samples come closer than a
frame apart (other channels on its bin switched off between frames) and a
flush in that short gap lets the broken burst's last step act on the next
burst's first instant. RV15 is left open (design review findings). The
plan's text on when the step is used was corrected after that pass.

Bench before and after
======================

``signoff run signoff/brx_slice_eco.toml --only design,bench`` on 1.1's copy
(build/eco1/bench_v8) and ``-D copy=before --only bench`` on 1.0's RTL with
the same bench (build/eco1/before_v8), both with the RTL patch of commit
0e6e15f. The twelve runs of release 1.0 stay twelve: grants, back_to_back
and modulations play the new cases slip_queue, slip_window and levels_edge
after their own (Release 1.1 bench: slip limit and windows).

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
     - pass
   * - modulations (levels_edge, -3 and +3 dB, 64QAM, both widths)
     - pass
     - pass
   * - the other seven
     - pass
     - pass

On 1.1 design passed 14 of 14 items (12 runs) and bench 18 of 18.

Unit check and surviving mutants
================================

``signoff run signoff/brx_slice_eco.toml --only
design,bench,coverage,mutants`` on the same copy (build/eco1/function_v8)
passed every item: lines 99.5%, branches 98.9%, mutants 96.7% of all and
80% of control (16 of 20). The survivors were 12 and 90, both in
fe_timing, and control mutants 93, 107 and 110.

- 12 forces bit 3 of the slip read for the room to 0, which moves a cut
  step by 8/256 sample. 90 writes a channel's mid-symbol interpolant on
  every interpolant of any channel. The slice bench sees neither, because a
  wrong step moves the instants by a fraction of a sample and the loop
  recovers. ``make unit_timing`` (tests/unit/run_timing.sh, also in CI)
  checks every step of fe_timing, its cycle and the slip's cut against the
  plan's formulas over 2,154 steps, with the slip driven to each limit and
  each low bit pattern and the rounding halves at every gain. It passes on
  1.1 and fails on 12 (``cycle 31588: slip_0eaa: channel 3: step 350,
  expected 342``) and on 90 (``cycle 146: random_g2: channel 2: step -1023,
  expected -116``). It also fails on each of the 14 slip bits forced to 0
  or 1, on a truncated expected file, an unparsed line, a missing file and
  a time-out.
- ``make prove_mutants`` (Equivalence proofs of mutants 93, 110) proves 93
  equivalent at lms_equalizer, with no input assumption. 110 is proved
  equivalent at fft32_real only while the bank's frames start at least 21
  cycles apart, and it is not equivalent at its unit otherwise. After every
  wake the bank sends frames 17 or 18 cycles apart, so 110 rests on the
  lead-time rule at the slice, which the bench asserts at the MAC port
  (eco/tb_lead_rule.patch). The target fails with a counterexample on a
  mutant that the bench kills, for each unit.
- 107, which release 1.0's slip stretches caught, passes every slice bench
  run on 1.1, since no burst can slip past its guard any more. It is still
  not equivalent. After a converter reset, a channel's first sample breaks
  its burst, and a burst whose mark time passed during the reset is marked
  on that same sample. Its first symbol then reaches the equalizer one frame
  after the marker and enters the slot before the marker's end beat, which
  builds the broken burst's start word from ``context_modulation``. The
  mutant puts the next burst's modulation there. The equalizer unit check
  (``make unit_eq``, tests/unit/run_eq.sh, also in CI) now plays this on
  all four channels, once with bursts broken before their first symbol and
  once in their preamble, and it fails when a next burst no longer enters
  before the end beat. It passes on 1.1 and fails on 107
  (tests/cases/mutants/mutant_107.patch) with ``handover 0: channel 2 word
  0 is 500e000a, expected 540e000a``, and likewise with the mutant moved to
  each other channel. It fails on an RTL folder that lacks a unit.

Extra DRC rules on release 1.0's GDS
====================================

``signoff run signoff/brx_slice_drc_extra.toml --only drc --out
build/signoff/drc_extra`` ran the kit's extra rules on R15's GDS, on one
core a deck. The decks that finished flagged 31 shapes, 21 under M3.d and
10 under M4.d (minimum metal area 0.144 um2), each the 0.6 by 0.2 um pin of
one of the 31 unread inputs with no wire joined to it (design review,
RV14). Two decks had not finished when the run was stopped. eco/pin_area.tcl
adds a stub on the pin's layer to each such pin, reaching 0.725 um in from
the die edge, which makes each merged shape 0.145 um2 and leaves the pin
shapes as they are. On a copy of R15's final database it added 31 stubs.
The routing stage runs it last, and no run has reached it yet.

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
       gate, places the new cells with every release 1.0 cell fixed and
       clear of release 1.0's clock wires, and stitches the new flops into
       the chains with the chains balanced again
   * - Routing
     - eco/route.tcl, eco/shift.tcl, eco/route_held.tcl,
       eco/splice_def.py, eco/load_def.tcl, eco/antenna_held.tcl
     - routes the changed nets in a session of its own from the DEF, with
       release 1.0's clock nets held, splices and copies the wires back,
       repairs only the new logic and the nets that the change touched on
       extracted wires, then shift-mode hold, antennas, fill, and the metal
       stubs of eco/pin_area.tcl at the unread input pins
   * - Final
     - flow/final.tcl, eco/reports.tcl, flow/gds.sh,
       eco/change_report.tcl
     - the final database, netlist, SPEF, reports of both modes, GDS and
       the change report

Development runs
----------------

The development runs E1 to E3 started from release 1.0's final database as
``make`` rebuilt it on this machine from commit e3fb316 (whose 1.0 inputs
are those of 3be849a), in 143 minutes to GDS. Its final report gives
R15's figures (worst setup +0.210 ns, 57.4% utilization). The change list
and placement of E3 (commit 2db5086) gave:

.. code-block:: text

   changed registers 122: 19 in release 1.0, 103 new
   cone cells 1466 (synthesis buffers passed through)
   boundary nets changed 117, pin 301
   old cones: 653 cells and 648 nets removed
   1084 leaves below u_cg_fe.u_gate, mean sink arrivals 2.104 to 2.245 ns, middle half 2.133 to 2.179 ns
   48371 placement blockages over release 1.0's clock wires
   scan: 46 release 1.0 hops changed, 149 new hops, longest 59.6 um
   1786 cells added, 653 removed, 2261 nets to route, 13 new clock leaves

Of the 653 removed cells, 5 are antenna diodes of the removed nets. No
placed cell of release 1.0 moved. The 13 new clock leaves hang on five
branch nets of the fe tree whose leaves arrive in the middle half of the
region's arrivals, each with at most 8 flops, and the farthest sits 299 um
from its branch driver.

Scan. The new flops go in between two clk_core flops of a chain, each hop
within 60 um, and then runs of clk_core flops next to a strip boundary move
to the neighbouring chain until every chain has the length that release
1.0's rule gives for the new total: 2,512 in each of the eight chains
(release 1.0: 2,500 in seven and 2,493 in the last). 245 flops change chain,
in 8 runs. Each run changes three hops, and only existing scan nets are
moved between SCD pins, so a hold buffer on a release 1.0 hop stays in use.

Routing. Three runs tried the routing stage first:

.. list-table::
   :header-rows: 1

   * - Run
     - Held while routing
     - Result
   * - E1
     - every release 1.0 net (172,589 nets, 4.9 million boxes)
     - 20,175, 14,294 and 13,794 violations after the first three passes,
       most of them shorts on Metal2 (7,240) at new cells under release
       1.0's wires; stopped
   * - E2
     - release 1.0's clock nets and nets with a rule (3,707)
     - 10,787, 4,762, 4,416, 3,596, 3,160 and 3,062 violations after
       the first six passes; 122 new cells sat under clock wires on Metal1
       or Metal2 (46 clock nets); stopped
   * - E3
     - as E2, with the new cells placed clear of those wires (0 under
       them)
     - 10,551, 4,495, 4,243, 3,316, 3,114, 3,004, 2,895, 2,800 and 2,694
       violations after the first nine passes (about 75 minutes, the later
       ones at low priority beside the run below); still running when this
       record was written
   * - E3 rule
     - E3's placed database, only the 118 nets with a rule held (a
       separate routing session, not a stage)
     - 10,682, 4,277, 3,900, 3,375, 3,108, 2,918, 2,802 and 2,746
       violations after the first eight passes (about 50 minutes); still
       running when this record was written

In E1 to E3 the violations left after the first passes were mostly shorts
and spacing on Metal2 (E3 after its third pass: 2,886 shorts and 799
spacing violations on Metal2). Which nets were held made little
difference. The cause was the routing session's global route: read from the
DEF, release 1.0's nets had wires but no guides, and the router does not
move a net without guides. So every release 1.0 net was held in effect,
whatever the scope, and the new pins under its wires stayed blocked. The
routing session now reads the guides of every ordinary net that the calling
session writes (``write_guides``), and the held nets lose theirs.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - E4
     - E3's placed database, the routing session with every net's guides
       (commit 1853bed's eco/route_held.tcl)
     - 8,941, 4,015, 3,925, 1,391, 455, 274, 241, 204 and 177 violations
       after the first nine passes, none at the end, in 2,928 s. 959
       release 1.0 nets moved, no held net in a violation, 14 nets over the
       antenna ratio. Worst setup on the extracted routes -12.596 ns. The
       repair round's sizing reached -6.417 ns on its own estimate, and its
       routing session had 1.16 million violations at 80% of the first pass;
       stopped
   * - E5
     - setup repair of the new logic at placement, extraction in a session
       of its own
     - placement: worst setup on estimates -4.514 ns before repair and
       -1.123 ns after, 56 buffers, 1,842 cells added, 2,317 nets to route.
       Routing: 8,796, 4,017, 3,711, 838, 479, 198, 96, 58, 57, 57, 29, 7, 7
       and 0 violations, in 2,164 s, 963 release 1.0 nets moved, 15 nets
       over the antenna ratio. Worst setup on the extracted routes -12.367
       ns. The repair round's rebuffering stopped with RSZ-0074 on a
       placement buffer's net (``found route to 1 pins, expected 5``)
   * - E5b
     - as E5, the repair rounds on the routed database only size, one round
     - The first routing was E5's. The repair round sized 125 cells (-5.395 ns
       on its own estimate) and legalized the new cells again, which opened
       1,089 nets. No wire lost its patches and none read back slanted,
       but the round's routing session went 12,596, 6,663, 5,648 and 5,012
       violations in its first four passes (about 15 minutes each, on
       under two cores' worth of work), with shorts on Metal4 and Metal5
       (590 and 246 after the third pass) that the first routing had few
       of; still running at this record

The repair round's routing session in E4 failed because the extractor
orders every wire of the block in place. Ordered wires lose the router's
patches and turn paths into junctions, and the DEF written after the
extraction held no wire patch at all (262,071 in the first round's DEF).
The routing stages now extract a saved copy in a session of their own
(``extract_apart``, eco/extract.tcl) and read its SPEF, so the session's
wires stay as the router wrote them. The stage's database is written
without an extraction in between, as 1.0's final stage does.

Timing. The new logic misses the clock by far once routed. The worst path
is fe_timing's step, from ``turned_gain`` through the shift and the clamp
to ``step_value`` (arrival 21.3 ns in E5 against 8.9 ns required), through 25
cells, mostly of one-unit drive, joined by wires of 80 to 250 um. At synthesis it
arrived at 6.23 ns, and on placement estimates it was -3.08 ns. Two causes
stand out:

- Placement scatters the cones. Each new cell starts at the mean of its
  nets, and legalization around release 1.0's fixed cells moves the new
  ones 48 um on average and up to 204 um. The half-perimeter of the new
  nets grows from 134,885 um at the targets to 254,682 um once legal.
  ``improve_placement`` with release 1.0's cells locked took it back to
  191,104 um in a trial outside the stages, where the placement estimate of
  the worst setup went from -3.651 ns before repair to -0.482 ns after it
  (E5: -4.514 and -1.123 ns). A global placement of the new
  cells alone spread them over the die (4.4 million um) and was dropped.
- The new nets are routed through full Metal2 and Metal3 tracks beside
  release 1.0's wires. On E5's extracted routes they carry 0.239 fF/um on
  average (1,566 nets, 197,553 um), twice release 1.0's 0.115 fF/um (a
  sample of 3,274 nets), and some single nets carry 0.8 fF/um. The
  placement estimate assumes 0.194 fF/um at the slow corner, so its
  repair left the step path's cells at one-unit drive.

On E5's extracted routes (the first round's SPEF, slow corner) 80
endpoints fail. Beside the 11 step bits (-12.4 ns at worst) they are the
slip sums and their limits ``upper`` and ``lower`` (54 endpoints, -4.8 ns at
worst), the extra cycle's ``coarse`` (7, -0.6 ns), the scheduler's regional
enables and bank_hold from ``u_sched.head_ahead`` (5, -2.3 ns), and three
release 1.0 endpoints in the NCO and the equalizer (-0.05 ns at worst). In
E4, without repair at placement, release 1.0's tap write data from
``tacc_req`` missed by 1.5 ns as well; in E5 the worst of them has +0.35
ns.

Sign-off and own checks
=======================

Not run on an ECO database: no run has reached the final stage. The frozen
table (signoff/brx_slice_eco.frozen.toml, written by ``make eco_frozen``
from the placement's cell record) keeps ports, pins, pin order, outline,
clock tree and placement against release 1.0's final database. Its except
list names the 648 removed cells of the old cones by name (the frozen check
does not count the 5 antenna diodes) and, for the clock tree, the 13 new
leaf buffers and the 103 new flops by pattern. Run on E3's placed database
(``signoff run`` with a scratch configuration whose files.odb is that
database), the frozen check passed 7 of 7 items with cells_added 1,786,
cells_removed 648, cells_resized 0, cells_moved 0 and nets_rerouted 1,122.
E5's placement adds 56 repair buffers, which the table does not name, since
added cells are a figure and not an exception. The own checks have make
targets (``make eco_checks``), and reset_x alone has run, on the patched
RTL, where it passed. The extra DRC rules have not run on a 1.1 GDS, and
the hand-off views of 1.1 (``make eco_views``) have not been written.

Goals
-----

The goals on the frozen check's figures are in signoff/brx_slice_eco.toml,
set from the size of the change before any judged run. Placement adds 1,786
cells from the change list, removes the 648 cells of the old cones and
opens 1,122 of release 1.0's nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - cells_added
     - 2,000 at most
     - the 1,786 cells of the change, up to 150 repair buffers and 64
       antenna diodes
   * - cells_removed
     - 648 at most
     - the old cones only
   * - cells_resized, cells_moved
     - 0
     - release 1.0's cells keep their sizes and places
   * - nets_rerouted
     - 2,450 at most
     - the 1,122 opened nets and up to 1,328 neighbours that the router
       moves, 1.5 times the 874 that an in-place route of the same change
       moved during development

E4 and E5 moved 959 and 963 release 1.0 nets beside the opened ones.

CI
==

``.ci/run`` on a clean clone of 0829966 with an empty HOME exited 0 in
1,227 s. It ran both configurations' function checks (1.0: lock not
applicable outside the project, design, bench 18 of 18 items, coverage,
mutants; 1.1: the fe_timing unit check, design with 12 runs, bench 18 of 18
items), the flow through global placement, the placed-design check and the
early sign-off. The equalizer unit check joined ``make ci`` later, and
``make eco_src unit_timing unit_eq`` on a clean clone of fd47357 with an
empty HOME exited 0 in 39 s. The whole ``.ci/run`` has not run since
0829966.

Open
====

- Timing of the new logic on the routed database (Development runs,
  "Timing"). The next steps: place the new cells compactly, either with
  ``improve_placement`` after legalization or by letting legalization move
  release 1.0's cells beside them (moved cells then go into the frozen
  table's except list by name, and their nets are routed again); size and
  buffer the new logic on wire estimates calibrated to the new nets'
  extracted capacitance; and, if the step path still misses, one more
  pipeline cycle between its shift and its clamp, which the plan's delay
  table and the unit check would have to follow.
- The repair round's placement step frees every new cell, so legalization
  after sizing moved new cells whose nets were already routed, and E5b's
  round opened 1,089 nets for 125 resized cells. Only the resized and added
  cells should move.
- The rest of the routing stage (antenna rounds, shift hold, the pin stubs)
  on a routed ECO database, then the final stage, GDS and change report,
  sign-off with the release bars and the own checks on its database.
- The release run: ``make signoff SIGNOFF_FLAGS=--release`` from a clean
  checkout builds 1.0 to its final database (143 minutes on this machine),
  the ECO and the sign-off (65 minutes on R15), which leaves the ECO's
  stages about two hours within the six.
- ``signoff run signoff/brx_slice_eco.toml --record`` on that run's build.
- The hand-off views of 1.1, and doc/integration.rst on which of them
  changed.
- 110 is proved only under the frame spacing that the lead-time rule gives
  at the slice. Survivors 12, 90 and 107 are killed only by the unit checks,
  which sign-off's mutant check does not run.
- In the unit check's handover case, channel 3's next burst has the taps
  of its first symbol written 54 cycles after that symbol arrived (42 on
  the other channels), beyond the plan's bound of 53. Its second symbol
  arrives before then and waits, and every word matches the model, but the
  plan's bound does not cover a marker followed one frame later by a first
  symbol on every channel. The check's latency figures do not show it,
  because they keep one arrival per channel.
- RV15 (a late step taken by the next burst after a flush in a short
  sample gap) is not fixed and has no test.
- The kit's extra rules on a 1.1 GDS, to see RV14's stubs clear M3.d and
  M4.d.
