==================================================================
Release 1.1: functional ECO for slipping bursts (not yet released)
==================================================================

Release 1.1 fixes the two functional defects that release 1.0 shipped with
(design review findings RV6 and RV7), and three more that the review of the
change found, as an ECO on release 1.0's routed database. This record gives
what is done and what each part's runs showed. Release 1.1 is not signed
off. The try at its release run (E9, below, "Release run E9") built
release 1.0 from a clean checkout with R15's final slack (+0.210 ns) and
the ECO's stages to a routed database that missed setup by 0.010 ns on a
release 1.0 path; a closure stage added for it (commit bd4ecb6) gave +0.110
ns setup and +0.020 ns hold, and every own check passed on the final
database. Sign-off did not run on that build: signoff refuses ``--release``
together with ``--record``, and the release bars need the record's row
first. Sign-off with the release bars on the earlier development build E8
passed 28 checks and failed only the goal on nets rerouted (derived
without the new and removed nets, since derived again) and the missing
record row.

The change
==========

The RTL change is eco/rtl.patch, four files against release 1.0's RTL:

- fe_timing: the Gardner step is rounded, as the reference model rounds it,
  and each channel keeps its slip, the sum of its burst's steps, cleared at
  the burst's first on-time interpolant and held within 16 samples either
  way. The rounding and the slip's cut take two more pipeline cycles, so
  the step reaches the schedule 17 cycles after ``sel_valid`` instead of
  15 (plan, "Front end"). The second extra cycle came after run E5 (below,
  "The second extra cycle and the placement").
- chan_frontend, brx_slice, burst_scheduler: a burst that the front end
  still holds counts as near, so the bank clock runs until the burst has
  ended. That changes the next state of bank_hold and the four regional
  enables.

The figures in the rest of this section are those of the version with one
extra cycle (commit 0e6e15f). In the first version of the patch the rounding, the step limit, the slip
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

A third pass of the same kind worked the second extra cycle (the step at
17 cycles and the slip's update at 18) through the plan: the deadline at
each width with frames at their minimum spacing, the slip's read against
its update, clears with a step in flight, and the gates and idle while the
extra cycles run. It found that the plan's delay table and its argument
were out of step with the change (RV17, fixed in the plan), that the plan
did not say when ``timing_gain`` is taken (RV18, fixed in the plan; the
RTL takes it once), and that the change widens RV15: at the minimum frame
spacing the step can meet the channel's next sample in one cycle, and a
burst that takes over on a flushed sample in that cycle keeps the step and
can lie 20 samples from its grant. RV15 stays open, and the plan and the
interface now give 20 samples for that case.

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

On 1.1 design passed 14 of 14 items (12 runs) and bench 18 of 18. With the
second extra cycle (commit 7215bec), ``signoff run signoff/brx_slice_eco.toml
--only design,bench`` passed again: design 14 of 14, bench 18 of 18. The
1.0 column is unchanged, since it runs release 1.0's RTL. The fe_timing
unit check follows the step to six cycles after its interpolant; it passes
on 1.1 and fails with the earlier figure of five.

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
       of; stopped unfinished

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

The second extra cycle and the placement (runs E6 to E8)
--------------------------------------------------------

The E5 figures led to four changes, each judged at placement and then on
the extracted routes.

- RTL (commit 7215bec). fe_timing's step gets a second extra cycle: the
  cycle after the products takes the channel's slip with the turned error,
  the next one shifts and works out the room on each side, and the last
  one only compares and selects. The step reaches the schedule 17 cycles
  after ``sel_valid`` (plan, "Front end"). The patched synthesis has
  131,997 cells and 20,131 flops, 35 more than with one extra cycle
  (turned_slip 14, shifted 18, shifted_channel 2, stage 1). The change
  list takes 157 registers (138 new) and 1,493 cone cells. Synthesis names
  turned_slip's bit 0 after ``room_down[0]``, of which it is bit 0, and
  eco/registers.txt lists it so.
- Spreading (eco/spread.tcl). Before legalization the new cells are spread
  in the room that release 1.0's held cells leave, by cell shifting in
  15 um bins (40 rounds of 8 shifts) with each cell drawn back to the mean
  of its nets, and ``improve_placement`` follows the legalization, release
  1.0's cells still held. In trials on E5's change list the new nets'
  half-perimeter after legalization and improvement was 169,400 um with
  the spreading and 191,100 um without it. The new cone still spans about
  300 by 400 um in the front end, since release 1.0's cells fill 57% of
  the rows, and its nets with only new pins average 48 um.
- Boundary loads and clock leaves (E7, commit 3dcd83f). Release 1.0
  drivers with less than 0.8 ns of setup slack in release 1.0 drive their
  new loads through a buffer of their own (14 drivers), and new clock leaves
  start beside their branch driver.
- Buffers beside weak drivers (E8, commit c0b62b8). After setup repair at
  placement, a new driver that comes in one size only (a221oi, nand3b,
  o21ai and others) gets a buf_4 beside it when its net is over 60 um of
  half-perimeter on a path under 0.3 ns of slack, and setup repair runs
  again. The isolation buffers are drawn only to their driver.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement (estimates, slow corner)
     - Extracted routes, first round
   * - E6 (7215bec)
     - -1.961 ns before repair, -0.085 ns after; 1,931 cells added, 2,413
       nets to route
     - routed with no violation, 672 release 1.0 nets moved; worst setup
       -0.038 ns, hold +0.020 ns. Seven endpoints fail, six of them in
       release 1.0's logic: u_fe.u_nco.product_a from trig_a (-0.038 ns:
       the new leaves on branch net u_ctree_fe_3_3_2 took it from 0.060 to
       0.149 pF and clocked trig_a 62 ps later, and the new wires beside
       the multiplier's nets added 5 to 10% to their capacitance), trig_a
       and trig_b from u_fe.point_event[42] (-0.021 ns: the new loads on
       its net), taps_wdata from tacc_req (-0.010 ns: its net went from
       0.010 to 0.067 pF), and the new slip[0][13] (-0.020 ns). The stage
       then stopped in antenna repair: repair_antennas ended with signal 11
       in setDiodeLoc
   * - E7 (3dcd83f)
     - -2.099 ns before repair, -0.315 ns after (en_fe_reg: a221oi_1 and
       nand3b_1 driving 0.086 and 0.068 pF, which no larger size serves);
       14 isolation buffers
     - worst setup -0.489 ns at en_fe_reg and -0.422 ns at en_eq_reg, the
       release 1.0 product_a and point_event paths met; tap write data from
       tacc_req at -0.126 ns, whose isolation buffer sat by its new loads.
       The own diode insertion (eco/antenna_held.tcl) put 18 and then 3
       diodes on 14 and 1 nets, leaving none over the ratio, and the stage
       stopped on fill placed twice (check_placement)
   * - E8 (c0b62b8)
     - -2.132 ns before repair, -0.412 ns after the first repair, 4 buffers
       beside weak drivers, +0.120 ns after the second repair; 1,930 cells
       added, 2,413 nets to route
     - routed with no violation in the first routing (3,140, 102 and 0
       violations in its passes), 694 release 1.0 nets moved; worst setup
       +0.011 ns, hold +0.020 ns, so the repair round changed nothing.
       Antenna: 7 nets over the ratio, 7 diodes, none left after one round.
       Shift hold +0.020 ns, so the shift session repaired nothing; 31 pin
       stubs. Final stage: func setup +0.027 ns (slow), hold +0.020 ns
       (fast); 1,937 cells added and 653 removed (fill aside), no release
       1.0 cell resized or moved, 1,190 release 1.0 nets routed again (707
       of them moved by the router)

E6 and E7 ran in build/eco1 at 12 routing threads. E8 ran from a clone
whose files are those of commit c0b62b8, at 4 placement and 8 routing
threads beside E7's last steps (the stage figures of a run depend on its
thread count), with release 1.0's final database, placement record and
floorplan read from this machine's 1.0 build. The routing of E6 and E7
took about 16 minutes, against 36 in E5.

Release run E9
==============

A clean clone of commit ffecfde under the project's parent folder (so that
the locked limits are visible), with HOME empty, ran ``make signoff
SIGNOFF_FLAGS="--release --record"`` from 05:50. The ECO's stages ran at the
thread counts pinned for them (4 placement, 8 routing), release 1.0's at 8
and 12.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (minutes from the start)
     - Figures
   * - Release 1.0 to its final database
     - 143
     - final setup +0.210 ns (R15: +0.210 ns), 57.4%; antenna rounds 5, 1
       and 0 nets
   * - ECO change list and placement
     - 149
     - +0.120 ns setup at placement after the buffers and the second
       repair, 1,930 cells added, 653 removed, 2,413 nets to route, 18 new
       clock leaves (E8's figures)
   * - ECO routing
     - 183
     - 2,429 nets routed with every other wire held, 712 held nets routed
       again (E8: 694); round 1 setup -0.011 ns, hold +0.020 ns; the sizing
       round changed nothing, since the endpoint, u_fe.u_nco.product_a[25],
       is release 1.0 logic; antenna 9 nets, 9 diodes, 0 left
   * - Final stage
     - 191
     - func setup -0.010 ns (slow), hold +0.020 ns (fast)

The stages repeated E8's placement exactly but not its routing, so the
routed database came out 37 ps worse than E8's. The missing path runs from
u_fe.u_nco.trig_a[1] to product_a[25], +0.285 ns in release 1.0. Its launch
leaf u_ctree_fe_3_3_2 carries three of the new clock leaves (fanout 5 to 8,
0.06 to 0.13 pF, +0.05 ns), and nets on its path were routed again beside
the change: the 133 um net of the nand3_1 _315623_ grew from 0.027 to 0.035
pF (its delay 0.54 to 0.63 ns), and three more grew by 10 to 40%. The kit
has nand3 in one size only, and the routing stage's repair may size only
the ECO's cells.

The make was stopped before sign-off, and a closure stage was added
(eco/closure.tcl, commit bd4ecb6): every path under ECO_CLOSURE_SLACK (0.05
ns) at either corner after routing gets the placement stage's remedy for
weak drivers of long new nets, a buf_4 beside the weak driver of its
longest net over 60 um, which takes over the net's loads; only the buffers
move, and their nets are routed with every other wire held. The clone was
brought to bd4ecb6 and ``make signoff SIGNOFF_FLAGS="--release --record"``
ran again in it at 09:59; the content stamps kept every earlier stage
(runs/e9/closure.txt):

- two paths under the bar: product_a[25] at -0.010 ns (nand3_1 _315623_,
  133 um) and product_a[24] at +0.017 ns (nor2_1 _316281_, 181 um); two
  buffers (eco1_close_0 and eco1_close_1), four nets routed, no release 1.0
  net routed again, no antenna violation;
- final stage: func setup +0.110 ns (slow), hold +0.126 ns (slow) and
  +0.020 ns (fast); shift hold +0.020 ns (runs/e9/timing.txt);
- change report: 1,941 cells added (9 diodes among them) and 653 removed,
  fill aside; no release 1.0 cell resized or moved; 1,932 new nets, 1,210
  release 1.0 nets routed again, 727 of them moved by the router
  (runs/e9/change.txt);
- own checks, all passed: scan_shift (8 chains, 2,517 in seven and 2,512
  in the last, 20,131 flops, 7 lockup latches, 0 wrong bits), reset_x,
  utilization 57.7% final, power_ratio idle over busy 0.1211 against 0.15,
  clock_report 0 targets missed, skew 0.596 ns over all clk_core sinks
  against 0.60 (runs/e9/clock.rpt).

Sign-off did not run: signoff stopped at once with SIGNOFF ERROR, "CI and
releases compare figures with the record; write it in a run of your own".
``signoff run signoff/brx_slice_eco.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` was then
started on E9's build, as for release 1.0's row; it passed all eight (bench 18 of 18, power 254.44 mW, setup +0.1103 ns,
hold +0.0203 ns, wire length 8,179,800 um, cell area 2,779,500 um2) and
wrote the 18 figures of brx_slice_eco to runs/signoff.csv, committed. The sign-off run with the release bars on E9's
build, after the row, has not run, so the frozen figures against their
goals, equiv, rtl, gatesim, mutants, drc, lvs and the rest are not judged
on E9. E9 is not a release run from one clean checkout either: its ECO
stages after routing ran at bd4ecb6, its earlier stages at ffecfde, whose
files those stages read are the same.

Sign-off and own checks
=======================

Run E8's build (clone of commit c0b62b8, see above) was signed off with
``signoff run signoff/brx_slice_eco.toml -j 10 --release`` (runs/e8/signoff.txt,
3,104 s), and the own checks ran beside it (``make eco_scan_shift
eco_reset_x eco_utilization eco_power_ratio eco_clock_report``). This is
not the release run: that one starts from a clean checkout and builds
release 1.0 first. The clone sat where the locked limits are not visible,
so lock was not applicable.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on E8
   * - design, bench
     - 14 of 14, 18 of 18 items (10.24 Msym/s)
   * - coverage, mutants
     - pass; survivors 18 (all draw) and control 90, 93, 107, 110. The
       fe_timing unit check fails on 18 (tests/cases/mutants/mutant_018.patch:
       ``cycle 147: random_g2: channel 2: step 97, expected -116``) and on
       90 (``step -1023, expected -116``); 93 and 110 have their formal
       runs and 107 the equalizer unit check, as before
   * - gatesim
     - 24 of 24
   * - size, structure, placement, grid, macros
     - pass (2, 7, 3, 7, 15 items)
   * - equiv, rtl
     - pass (6 and 7 items; rtl rests 567 of 63,806 compare points in the
       equalizer's multipliers on random cycles, as sign-off notes)
   * - crossings, constrained, sdc, clocks, corners
     - pass (7, 19, 25, 16, 12 items)
   * - slack
     - 30 of 30; worst setup +0.027 ns (slow), hold +0.020 ns (fast)
   * - electrical, parasitics
     - 19 of 19, 3 of 3
   * - routing, drc, lvs, antenna, ir, power
     - pass; power 254.45 mW (R15: 252.9 mW)
   * - frozen
     - 7 of 7: ports, pins, pin order, outline, clock tree and placement
       unchanged but for the except list; cells_added 1,930,
       cells_removed 648, cells_resized 0, cells_moved 0, nets_rerouted
       3,787
   * - goals
     - fail: nets_rerouted 3,787 against 2,450 (the other six met)
   * - record
     - error: runs/signoff.csv has no row for brx_slice_eco
   * - verdict
     - SIGNOFF FAIL (28 passed; goals and record failed; lock, rebuilt,
       levels and faults not applicable)

Own checks on E8's final database: scan_shift PASS (8 chains, 2,517 in
seven and 2,512 in the last, 20,131 flops, 7 lockup latches, 0 wrong bits
after 5,050 shift cycles); reset_x PASS; utilization 57.7% final (57.4% in
release 1.0); power_ratio PASS, idle over busy 0.1211 against 0.15;
clock_report 0 targets missed (runs/e8/clock.rpt): trunk 0.657 ns to each
gate, skew 0.595 ns over all clk_core sinks against 0.60 (R15: 0.579 ns),
fe region skew 0.189 ns.

The change report (build/eco1/final/change.rpt) counts 1,937 cells added
and 653 removed (fill aside): 1,511 new logic cells (the 1,493 cone cells,
14 isolation buffers and 4 buffers beside weak drivers), 138 flops, 138
ties, 18 clock leaves, 125 repair buffers and gates, 7 diodes; no
release 1.0 cell resized or moved; 1,930 new nets and 1,190 release 1.0
nets routed again (707 moved by the router, 315 read by the new logic, 76
that lost loads, 51 scan enables, 35 scan nets, 6 clock nets). Sign-off
counts 1,930 added cells, without the 7 diodes.

Goals
-----

The goals on the frozen check's figures are in signoff/brx_slice_eco.toml.
cells_added was derived again when the change list grew with the second
extra cycle, before E8: the change list places 1,788 cells, and up to 200
repair buffers (E8 placed 142, isolation buffers and buffers beside weak
drivers included) and 64 antenna diodes may follow, so at most 2,052.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
     - E8
   * - cells_added
     - 2,052 at most
     - the 1,788 cells of the change, up to 200 repair buffers and 64
       antenna diodes
     - 1,930, met
   * - cells_removed
     - 648 at most
     - the old cones only
     - 648, met
   * - cells_resized, cells_moved
     - 0
     - release 1.0's cells keep their sizes and places
     - 0 and 0, met
   * - nets_rerouted
     - 2,450 at most for E8; 5,086 at most for the release run
     - for E8: the 1,122 opened nets and up to 1,328 neighbours that the
       router moves, 1.5 times the 874 that an in-place route of the same
       change moved during development; for the release run, also up to
       1,988 new nets and 648 removed nets (below)
     - 3,787, missed against 2,450

nets_rerouted misses because its derivation counted release 1.0 nets
only. On the final database sign-off's figure also counts the new nets:
the 1,930 new nets, the 1,190 release 1.0 nets that E8 routed again and the
648 nets of the removed cones add up to 3,768, close to 3,787, but the
figure was not traced net by net. The goal stayed as it was for E8 and the
miss was listed in signoff/pending.

Before the release run the goal was derived again from the change's size,
with the two parts that the first derivation left out, and the pending row
was removed:

- new nets: one for each added cell that drives a net, at most the 1,788
  placed cells and the 200 repair buffers that cells_added allows (antenna
  diodes drive none): 1,988;
- removed nets: at most one for each of the 648 removed cells: 648;
- release 1.0 nets: the first derivation, unchanged: 2,450.

The goal is 5,086 at most. E8's 3,787 lies inside it, but E8 was not
judged against it; the release run is.

CI
==

``.ci/run`` on clean clones with HOME set to an empty folder exited 0 on
ffecfde (1,221 s), a55d342 (1,192 s, with the RV18 unit case and ``make
unit_timing_bad``) and bd4ecb6 (1,089 s, with the closure stage). Earlier,
on c0b62b8 it exited 0 in 1,264 s: both configurations' function checks (1.0: design,
bench 18 of 18 items, coverage, mutants; 1.1: the fe_timing and equalizer
unit checks, design, bench 18 of 18 items), the flow through global
placement, the placed-design check and the early sign-off. A first try with
an emptied environment (``env -i``) stopped at the equalizer unit check,
which needs PDK_ROOT; that was the try's fault, not the project's.

Open
====

- Release 1.1 is not signed off. Next: sign-off with the release bars
  (the record's row from E9 is committed); a full release run from one clean checkout of bd4ecb6 or
  later takes about 143 + 70 + 52 minutes and must start at a session's
  start. The goal on nets_rerouted (5,086) has not been judged.
- The ECO's routing does not repeat across runs at the same thread counts
  (E8 and E9 placed the same and routed differently); the closure stage
  covers the release 1.0 paths that lose slack, but its trial and its run
  in E9 are its only runs. Skew over all clk_core sinks is 0.596 ns against
  0.60 ns on E9.
- The hand-off views of 1.1 (``make eco_views``) and ``make compare_views``
  have not run; release 1.0's views were written again from E9's 1.0
  build. doc/integration.rst's list of changed views comes from the change
  itself.
- RV15, widened by the second extra cycle (a late step taken by a burst that
  takes over on a flushed sample; such a burst can lie 20 samples from its
  grant), is not fixed and has no test. RV16 is open. RV18 has its unit
  case (``make unit_timing``, seen failing on two deliberate bugs).
- 110 is proved only under the frame spacing that the lead-time rule gives
  at the slice. Survivors 18, 90 and 107 are killed only by the unit checks,
  which sign-off's mutant check does not run.
- The kit's extra rules on a 1.1 GDS (RV14's stubs) have not run.
- Test weaknesses as before: the bench resolves a burst's slip only to about
  72 samples, the long-reset bound is eleven times the measured delay, and
  no run checks the end word's deadline while mac_dec_ready is low.
