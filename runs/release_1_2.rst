=========================================================
Release 1.2: five port defects fixed, laid out in one pass
=========================================================

Release 1.2 is release 1.1's design with five defects at the ports fixed,
laid out anew from synthesis in one pass (run R17) rather than as a second
ECO. Release 1.1's RTL and bench patches (eco/) are folded into rtl/ and
tb/, so the whole flow now lays out the current RTL, and the ECO stages of
release 1.1 stay in eco/ outside the build and CI; they run at commit
eb62aa6. The same pass changes how clk_axi is balanced against clk_core,
because the clock report now measures that target pair by pair and the old
balance missed it. R17 missed routed setup by 0.004 ns on one path and had one Metal2
spacing error. R18 laid the block out again with the ECO stage in two
rounds that route only changed nets, and met slack and DRC, but left three
clock tree nets open and two via cuts that sign-off's extraction reads as a
short. R19 is R18's database through a new mend stage that routed those
nets again: SIGNOFF PASS (section "Layout run R19"). R20 laid the block
out again with a diode beside each pin at an SRAM's edge, since those nets
broke the antenna limit on the GDS; sign-off failed on one pin's load
capacitance (section "Layout run R20"). R21 is R20's database through a
new DRV stage that buffered that pin's net: SIGNOFF PASS (section "Layout
run R21").

The defects
===========

Each defect was seen at the ports of release 1.1's RTL with legal input.
For each, a bench case was written from the rule, seen to fail on release
1.1's RTL (commit 8f6b689, the patches folded in) and seen to pass on the
fixed RTL, with every other run still passing.

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Fix
     - Bench case
   * - An owed start word lost when the channel's next burst is not sent
     - decision_packer set ``start_owed`` from ``!burst_lost && !room`` on
       every first decision, so a burst that is not sent cleared the owed
       start word of the burst before it
     - the owed flag is written only by a burst that is sent
     - owed_start, after mac_stall
   * - An AXI read overtaking a complete write held by the B channel
     - ``hand_read`` was held back by ``hand_write`` alone, which needs the
       B channel free
     - a complete write in the port holds back the read
     - reads of LEAD 2 to 40 clk_axi cycles behind a write, in axi_windows
   * - A queued burst lost without a word at a clk_adc reset
     - fe_context emptied the channel's queue on a broken sample, and only
       the burst in progress left a broken event
     - the queue is kept and flagged broken; each entry leaves a broken
       event, start and end word with status 0x9, on the channel's next
       samples, oldest first
     - reset_queued, after reset_adc (resets of 6 and 100 cycles)
   * - A burst ending unbroken when a second clk_adc reset follows within a
       few frames
     - bin_select neither sent nor cleared the broken flag while a flush
       was high, so samples converted between the resets and picked during
       the second flush passed unflagged
     - the flag of a finished flush is kept apart from that of a flush in
       progress and goes on the channel's next pick even during a later
       flush
     - reset_twice, after reset_adc (second reset 62 and 52 samples after
       the first)
   * - A burst whose mark time passes during a clk_adc reset running late and
       corrupting the next burst
     - (a) a mark's countdown was clamped at -1,024 samples and the late
       burst ran its instants on consecutive samples, (b) a burst pending in
       bin selection did not count as near, so the bank stopped with it
       unmarked, (c) nothing said what happens to such a burst
     - (a) a burst marked or taken over with its first instant already
       behind is cut on the next sample, (b) a pending burst keeps the
       bank running, (c) a pending burst whose mark time passes during the
       flush is marked broken
     - reset_mark, after reset_adc (9,000-cycle reset over a wide burst's
       mark time, 4,700-cycle over a narrow one's, a reset ending 18
       samples before a mark time, and a reset that leaves the burst
       behind with its first instant passed)

Failures on release 1.1's RTL, one line each (the run stops at its first
failure; the later points of reset_adc were seen failing in bench copies
that skip the earlier ones):

.. code-block:: text

   BENCH FAIL owed start: channel 1 sent 1 words (c8400000), expected 2 from 4801000d to c8400000 (test mac_stall, case owed_start)
   BENCH FAIL read of LEAD 2 cycles behind its write of 5a5a0002 returned 00080080, the value before that write, after 0 of 2 write responses (test axi_windows)
   BENCH FAIL channel 0 burst 1, queued behind the burst that the clk_adc reset at sample 4089 broke, sent no word by 2000 samples after the release (test reset_adc, case reset_queued)
   BENCH FAIL channel 0 burst 0 ended normally although the clk_adc reset hit it (test reset_adc, case reset_twice)
   BENCH FAIL channel 0 burst 0, whose mark time passed during a clk_adc reset of 9000 cycles, sent no word by 10539 ns after the release (test reset_adc, case reset_mark)

With the first-burst checks of reset_mark lifted, release 1.1's RTL ended
the 9,000-cycle case's first burst 3,690 samples after the release and got
88 of the next burst's 88 payload decisions wrong. Each of the two
defects in the packer and the AXI port was also seen failing on the fixed
RTL with only that one module taken back to release 1.1.

The first version of fix (c) (commit da999bc) broke every burst marked on
the first sample after a flush. That also broke a burst whose mark time
came just after a short reset ended, which release 1.1 decoded: a reset
ending 0 to 25 samples before a narrow burst's mark time gave
``c8900000`` in place of the model's words. Commit a10fbf0 marks a burst
broken only when bin selection sees its mark time pass while ``adc_flush``
is high, and reset_mark's 18-sample point fails on da999bc
(``got d0900000, expected 93e177fe``) and passes now. The check of (a)
fails with the two late flags forced to 0 (``channel 3 burst 1 ended
normally although the clk_adc reset hit it``). Rule (a) is reached with
legal input: a clk_adc reset over the mark times of a pending burst and of
the burst behind it in the scheduler's slot, ending after the second one's
first instant. Marking a burst directly with a negative countdown needs
input outside the interface's rules.

The bench after the change (CI on 9d2f26e): design 14 of 14 items, bench
18 of 18 items; reset_adc runs to about 1.6 ms of simulated time instead
of 0.79 ms, mac_stall to 482 us instead of 182 us.

Specification gaps
==================

Ten gaps in the interface and the plan are closed with the words the
design's behaviour gives. Two needed figures, which were measured on the
bench with private copies of the testbench (not committed):

- The timestamp's phase. Shifting ``mac_ts_value`` against the samples on
  the modulations run (with levels_edge after it), every payload symbol
  was right from 2 samples early to 1.25 samples late, and 64QAM failed
  beyond (2 wrong symbols at 2.25 samples early, 1 at 1.5 samples late,
  over 80 at 3 samples either way). The plan asks the MAC to hold the
  phase within one sample.
- The smallest lead for a grant that wakes a stopped slice. The bank first
  reads the 17 words left in the FIFO, two frames of samples from before
  the stop, so both must be stamped before the mark time: 66 ticks. With
  ``lead_ticks`` overridden, 66 to 128 ticks passed, 65 failed one burst
  throughout (133 wrong symbols) and 64 and below failed whole bursts.

The bench's cases keep ``late_ticks`` at 8 and send every grant well ahead
of its start, so a grant that goes to a stopped slice with less than 66
ticks of lead is not exercised except by those override runs. The
interface now says so and gives 66 ticks as the setting that turns such
grants into late grants.

clk_axi against clk_core
========================

The clock report compared the mean arrival of all clk_axi sinks with the
mean of every clk_core sink in u_csr, which does not bound the difference
at a crossing pair. It now finds the register pairs that cross between the
clocks from the timing graph (2,293 from clk_axi to clk_core and 187 back
on R17's final netlist, from the 66 and 38 registers that the RTL's handover
widths give) and reports the worst difference of clock arrival over them
against 0.3 ns. On R16's clock tree database (placement estimates, the old
balance) it was 0.445 ns, from ``creq_wdata[21]_reg`` (clk_axi, 2.234 ns)
to ``cacc_wdata[21]_reg`` (clk_core, 2.679 ns): the crossing clk_core
registers hang off leaves across the ungated tree, 0.35 ns apart, which
no single clk_axi arrival can meet.

The clock tree stage now gives each leaf that drives a crossing clk_core
register buf_4 stages up to the latest of them, then gives clk_axi the
stage count that makes the worst pair smallest. On R17's clock tree
database:

.. code-block:: text

   clk_core crossing registers 162 on 57 leaves, latest 2.636 ns, 49 stages in front of the leaves
   clk_axi 119 sinks, 2480 pairs with clk_core, worst difference 0.746 ns
   clk_axi 5 stages, 0.176 ns expected
   clk_axi worst difference 0.122 ns after

On R17's final database (extracted, slow corner) the worst pair is
0.134 ns, from ``creq_wdata[31]_reg`` (clk_axi, 2.222 ns) to
``cacc_wdata[31]_reg`` (clk_core, 2.356 ns), with clk_axi's sinks at 2.217
to 2.288 ns. The leaf stages also narrowed the whole clk_core tree: its
skew is 0.330 ns over all sinks, against 0.579 ns on R15.

Size
====

The requirements describe the slice as about 31,000 cells and nine SRAMs.
R17's synthesis has 132,992 cells (buffers, ties and SRAMs aside) and
20,166 flops at ``CHANNELS`` = 4, 4.3 times that figure. A trial synthesis
at ``CHANNELS`` = 2 (run T2, commit da999bc) gave 110,352 cells and 15,606
flops, 3.6 times, because the filter bank, the FFT and the shared front
end and equalizer pipelines do not scale with the channels. No channel
count from 2 to 5 comes near 31,000 cells. The plan ("Sizes and margins",
"Size") argues for keeping four channels. This is a miss against the
requirements, for the customer to accept or to answer with a channel
count.

Layout run R17
==============

A clean clone of commit a10fbf0, with the build folder empty, ``make gds``
at the pinned thread counts (8 for placement and the clock tree, 12 for
routing). The clock tree stage was started again after commit c9b93e5
changed flow/balance.tcl; make's content stamps kept synthesis, floorplan,
power grid and placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 132,992 cells (buffers, ties and SRAMs aside), 20,166 flops
   * - Floorplan
     - core 2827.20 x 2173.50 um, 53.4%
   * - Placement
     - WNS -0.235 ns, TNS -1.0 ns, 55.9%; eight chains of 2,519 to 2,521 flops
   * - Clock tree
     - WNS -0.029 ns after repair; clk_axi worst pair 0.122 ns (placement
       estimates), 49 leaf stages and 5 on clk_axi
   * - Global route
     - no overflow, 23.86% of the routing resource (runs/r17/congestion.txt);
       WNS -0.283 ns, TNS -11.3 ns
   * - Detailed route
     - 0 violations after 65 minutes at 12 threads
   * - ECO, shift session
     - shift hold -0.127 ns after the scan legs, +0.030 ns after 33 cells
       (runs/r17/eco.txt)
   * - ECO, func session
     - no setup violation on the extracted route; 49 buffers for slew,
       capacitance and fanout; 6 hold buffers (hold -0.254 to +0.032 ns);
       every net routed again (0 violations), 60 nets over the antenna
       ratio, 4 after the first round of diodes and 0 after the second
   * - Final, GDS
     - setup WNS -0.004 ns, TNS -0.004 ns on u_eq.queue_count[1] to
       taps_wdata[79] (the next endpoint +0.005 ns; runs/r17/worst_setup.txt);
       31 pin stubs; 58.0% final

The ECO stage's repair saw no setup violation on the extracted routes, so
the path lost its last picoseconds in the stage's second full route and its
antenna diodes, which came after the repair. Release 1.0's flow met R15 by
+0.210 ns. A closure stage on the routed database, like release 1.1's
eco/closure.tcl (a buffer beside the weak driver of a failing path's
longest net, then a route of the changed nets alone), is the fix, and it
was not written for this flow in the time left.

The own checks on the final database, run by ``make signoff`` beside
sign-off: scan_shift passed (eight chains of 2,519 to 2,521 flops, 6
lockup latches, 0 bits wrong), reset_x passed, utilization 58.0% (reported
only). The clock report (runs/r17/clock.rpt, the check's script run on the
final database) met every target: trunk 0.664 ns to each gate, insertion
2.035 to 2.366 ns and skew 0.330 ns over all 19,630 clk_core sinks, clk_adc
1.087 ns and 0.064 ns. power_ratio passed: idle 28.75 mW against 234.0 mW busy, 12.3%.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=11`` on R17's build. The
run's lines, first part:

.. code-block:: text

   PASS  lock, design, size, bench, structure, placement, coverage, equiv,
         antenna, gatesim (24 of 24), crossings, mutants, grid, rtl, lvs (12 of 12),
         routing (6 of 6), macros (15 of 15)
   FAIL  drc          3 of 4 items passed, 3730 s
         fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (1921.44, 1501.33) in brx_slice

Later in the run (runs/r17/signoff.txt):

.. code-block:: text

   PASS  routing, macros, power (5 of 5), parasitics, corners (12 of 12)
   FAIL  slack        23 of 30 items passed, 5308 s
         fail setup/func/slow_1p08V_125C: -0.003755 ns, u_eq.queue_count[1]_reg/Q to taps_wdata[79]_reg/D; 1 of 41193 endpoints
         fail hold/func/slow_1p08V_125C: -0.11816 ns, taps_wdata[188]_reg/Q to u_taps2.u_macro/A_DIN[60]; 1 of 41176 endpoints
         (the same hold endpoint at -0.075 ns typical and -0.051 ns fast, and in shift mode)

The hold miss is new against the final stage's report: the ECO stage's
hold repair met every endpoint (+0.032 ns) before its second full route
and the antenna rounds, which moved this SRAM input's wire. Both timing
misses and the DRC error need the closure stage on the routed database.
Mutant survivors are 18, 90, 93, 107 and 110, as in release 1.1. The DRC
error is at a spot the router's checker passed after the ECO stage's route
and its antenna rounds. The record row of runs/signoff.csv stays R15's,
because a failing run's figures are not the release's.

Layout run R18
==============

The machine was replaced after R17, so R18 laid the block out again from
an empty build folder: ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=11`` at commit 2fdccd0, the second ECO round's route with
the retry on open nets of the commit after it. Two flow changes against
R17:

- The clock tree stage splits any clk_adc tree net with more than 8 loads
  (aee00d7). R18: clknet_0_clk_adc_root's 16 loads went behind 2 buffers;
  sign-off's electrical check passed (19 of 19), which failed in R17.
- The ECO stage runs two rounds that route only the nets their repair
  changed (2fdccd0), with extraction and routing in processes of their
  own. Round 1 (runs/r18/eco.txt): slow corner before setup -0.063 ns,
  hold -0.251 ns; 108 diodes, 64 buffers, 6 hold buffers; the first route
  try stopped on a pin without access (DRT-1231), the second routed to 0
  violations, one antenna round took 16 nets to 0. Round 2: before setup
  +0.115 ns, hold -0.095 ns (slow) and -0.043 ns (fast); 8 buffers and 6
  hold buffers; two route tries stopped on clock tree nets that the router
  ripped up and could not join again (DRT-0206: 36 nets, then 5), the
  third routed to 0 violations.

Synthesis, placement (WNS -0.235 ns) and global route (WNS -0.283 ns, no
overflow) equal R17's. The route stage took 26 minutes at 12 threads, 0
violations. Final stage: WNS +0.131 ns, TNS 0 (runs/r18/worst_setup.txt).
Own checks on the final database: scan_shift, reset_x, utilization (58.0%)
and power_ratio (0.1231) passed; the clock report met every target
(runs/r18/clock.rpt: trunk 0.662 to 0.663 ns, clk_core skew 0.332 ns,
clk_axi worst pair 0.144 ns, clk_adc 1.046 to 1.115 ns).

Sign-off (runs/r18/signoff.txt): SIGNOFF FAIL. 26 checks passed, among them
slack (30 of 30), drc (3 of 3), electrical, clocks, antenna, gatesim,
equiv, rtl, mutants, power and ir. routing, lvs and parasitics failed on
the same fault: u_ctree_bank_2_clk, u_ctree_fe_4_clk and u_ctree_mem_1_clk
are open (with Metal4 and Metal5 minimum-area errors on two of them), and
_025432_ is shorted to _026086_ near (1790, 1264) um. The router's own
connectivity check passed the third try, so these came from the second
round's rip-up of kept clock nets; the short turned out to be two legal
via cuts that sign-off's extraction merges. Both were mended in R19.

Layout run R19
==============

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=11`` at commit e8c7198
on R18's build folder. The stages up to the ECO stage are R18's, unchanged
(their inputs' content did not change); the new mend stage, the final
stage, the GDS, sign-off and the own checks ran.

Causes of R18's faults, found on R18's databases:

- The open clock tree nets. The router's incremental runs read kept nets of
  the trunk non-default rule, rip some of them up to make room, and can
  leave them in pieces while the router's own connectivity check passes.
  A trial route of R18's five faulty nets alone on R18's ECO database
  routed them and 0 violations, but the extraction then found 33 other
  nets of that rule in pieces that had been whole before. In R18's second
  ECO round the 36 nets that the router had reported open (DRT-0206) and
  that the third try cleared were laid out afresh and came out whole.
- The short. _025432_ and _026086_ have Via1 cuts on pins B and C of the
  sg13g2_nor3_1 at (1773.12, 1258.74) um, 0.22 um apart, which is Via1's
  minimum spacing. The kit's Magic extraction rules grow each Via1 cut by
  110 nm and close the gaps, to read a via array as one contact, so the two
  cuts became one contact joining both nets. A Magic extraction of a
  45 x 30 um clip around them showed the two nets joined, and apart once
  one of the two cuts was deleted; a KLayout trace of the same clip found
  no shape of one net touching the other. The pair was unchanged since the
  route stage; R17, routed differently, had no such pair.

The mend stage (flow/mend.tcl) checks the ECO database in processes of
their own: the extraction's loaded nets without wires and nets in pieces
(flow/mend_check.tcl), and via cuts of two different nets within 0.22 um on
both axes (flow/close_cuts.py). It clears the faulty nets and every net of
a non-default rule, routes them, and checks again, up to three routes
(runs/r19/mend.txt):

.. code-block:: text

   check 0: u_ctree_bank_2_clk, u_ctree_fe_4_clk, u_ctree_mem_1_clk in pieces;
            Via1 cuts of _025432_ and _026086_ 0.220 um apart at (1774.50, 1260.35) um
   route 1: 120 nets (the 5, and the 118 of rule trunk), 4 minutes at 12 threads,
            0 violations, 0 nets over the antenna ratio
   check 1: no fault

Both checks were seen to fail on a bad input: on R18's final database the
annotation check listed the three open nets and the cut scan the one pair.
The final stage now stops on a net in pieces, as it did on a net without
wires.

Final stage: WNS +0.139 ns, TNS 0 (runs/r19/worst_setup.txt). Own checks on
the final database: scan_shift passed (eight chains, 20,166 flops, 0 bits
wrong), reset_x passed, utilization 58.0% (reported only), power_ratio
passed (idle 28.8 mW against 233.9 mW busy, 0.1231), and the clock report
met every target (runs/r19/clock.rpt: trunk 0.662 to 0.663 ns, clk_core
insertion at most 2.363 ns and skew 0.333 ns, clk_axi worst pair 0.138 ns,
clk_adc 1.046 to 1.115 ns and skew 0.069 ns).

Sign-off (runs/r19/signoff.txt): SIGNOFF PASS, 29 checks passed, among
them slack (30 of 30; setup +0.139 ns, hold +0.026 ns), drc (3 of 3),
lvs (12 of 12), routing (7 of 7, 0 opens), parasitics (3 of 3),
electrical (19 of 19), antenna, clocks, power (255.6 mW on the bench's
workload) and ir (0.18% on VDD); excerpts in runs/r19/figures.txt. The
record wrote its 18 figures to runs/signoff.csv, which now holds R19's.

``signoff run signoff/brx_slice.toml --release -j 11 --out
build/signoff_release`` on the same build, after the record: SIGNOFF PASS,
30 checks passed, the record check comparing its 20 items with
runs/signoff.csv (runs/r19/signoff_release.txt). The release bars leave
the kit's extra DRC rules out above 10,000 cells (the run's note).

``signoff run signoff/brx_slice_drc_extra.toml --only drc -j 4 --out
build/drc_extra`` ran the kit's extra rules on R19's GDS, one deck a core,
and was stopped after 2 h 28 min with two decks unfinished
(runs/r19/drc_extra.txt). The metal deck (minimum areas M1.d to M5.d,
fill, slots and via rules) and three latch-up decks (LU.a, LU.d, LU.d1)
found 0 errors, so the 31 M3.d and M4.d errors of release 1.0's unread
input pins are gone with their stubs. The front-end deck (181 rules) and
the LU.c deck did not finish, so those rules stay unchecked.

``make views`` on R19's final database wrote every hand-off view, and the
file checks and the abstract, func and shift read-backs passed (func at
the slow corner: setup +0.139 ns, hold +0.116 ns, as the database times).
``make handoff_tables HANDOFF_RUN=R19`` and ``make pin_table
PIN_TABLE_RUN=R19`` wrote the integration notes' tables, and the notes now
give R19's figures. The pin table's clearance rows had counted the final
stage's stubs on unread input pins as supply shapes on Metal3 and Metal4
at 0 um from the east and north edges; scripts/pin_table.tcl now lists
them as pin stubs.

Layout run R20
==============

The antenna ratios of the nets that cross an SRAM's edge, measured on the
GDS with the metal and gates inside the SRAMs, can break the technology
LEF's limit of 200 while the router's check_antennas and sign-off's
antenna check pass, since both judge those nets from the SRAM's abstract.
In a rebuild of commit 99907dd from a clean checkout, two address nets read 269
(u_ring2.u_macro/A_ADDR[4], Metal4) and 225 (u_coef0.u_macro/A_ADDR[4],
Metal2) with a strict copy of the kit's antenna deck, in which diffusion
(a diode's or a driver's) counts only from the metal that joins it.

Two changes (commits 2cefaed and 0f0ceca):

- The global route stage puts a diode (sg13g2_antennanp) of its own beside
  each SRAM input and beside each cell input that an SRAM output drives,
  3,050 pins, legalizes and locks them, and does the same for pins on nets
  that its repair split (flow/macro_diodes.tcl). Each ECO round does so
  after its repair. The global route and final stages stop on a pin whose
  diode is missing or more than 70 um away (MACRO_DIODE_REACH); the check
  failed, as it must, on the placed database (3,050 pins without their
  diode).
- ``make antenna_gds`` writes the strict deck from the kit's at run time,
  runs it on the final GDS and lists each gate over a limit with its
  cell; ``make signoff`` runs it beside sign-off. A cumulative metal ratio
  over 200 but not over 220 stands and is listed apart: the deck reads
  gate area from the drawn poly, check_antennas from the LEF, and nets
  that check_antennas passed read up to 200.9 here. On
  its test layouts (``make antenna_cases``, in CI) it fails a gate with a
  30 um2 Metal2 strip (ratio 464) and passes a 3 um2 strip and the long
  strip with a diode.

R20 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=11`` at commit
0f0ceca from an empty build folder on a replaced machine; the stages up to
the clock tree ran first from the same inputs, and the own checks read
commit 5f2d1e5's scripts.

- Synthesis, placement (WNS -0.235 ns) and clock tree (WNS -0.029 ns) as
  in R18.
- Global route: 3,050 diodes placed (the legalizing moved no cell more
  than 44.9 um); 40 more after repair; no overflow (23.92% of the resource); WNS
  -0.283 ns, TNS -11.3 ns, as in R18; farthest diode 59.2 um from its
  pin. An earlier try without the lock stopped there: legalizing after
  repair had pushed 16 of u_taps2's diodes 60 to 80 um from their pins.
- Detailed route: 0 violations in 38 minutes at 12 threads (26 in R18);
  the first pass left 61,803 violations, the diodes crowding the SRAMs'
  pin rows.
- ECO stage: round 1 added 20 SRAM-pin diodes, 84 router diodes on 58 nets
  over the ratio, 75 buffers and 6 hold buffers; round 2 added 16 diodes,
  14 buffers and 7 hold buffers, and its first two route tries stopped on
  clock tree nets (29, then 6), the third routed clean; each round's
  antenna repair left 0 nets over the ratio.
- Mend stage (runs/r20/mend.txt): clk_eq, u_axi_stem_164194 and
  u_ctree_fe_4_clk in pieces, routed again with the 118 nets of rule
  trunk, 0 violations; check 1 found no fault.
- Final stage: WNS +0.107 ns, TNS 0 (runs/r20/worst_setup.txt); 3,429
  antenna diodes, 3,126 of them at SRAM pins; every one of the 3,050 pins
  has its diode, farthest 61.8 um; check_antennas 0 nets.

Own checks on R20's final database, run by ``make signoff`` beside
sign-off: scan_shift passed (eight chains, 20,166 flops, 0 bits wrong),
reset_x passed, utilization 58.0% (reported only), power_ratio passed
(idle 28.8 mW against 234.1 mW busy, 0.1231), and the clock report met
every target (runs/r20/clock.rpt: trunk 0.663 to 0.665 ns, clk_core skew
0.342 ns, clk_axi worst pair 0.121 ns, clk_adc 1.046 to 1.110 ns). The
antenna check on the GDS (runs/r20/antenna_gds.txt; the script of ``make
antenna_gds`` run by hand on the same GDS at 4 threads, 67 minutes, and
``make signoff``'s own run of it, 51 minutes, alike): ANTENNA_GDS PASS, no
gate over a limit, and no SRAM pin among the gates over 200; one cell,
_402139_ (sg13g2_mux2_1, a net that no SRAM touches), reads 200.8 on
Metal2 and stands. On the route stage's GDS, before the ECO stage's
antenna repair, the same check had found 126 gates in 61 cells, none at an
SRAM pin; check_antennas flagged the inputs of 59 of those cells, and the
ECO stage repaired them.

Sign-off (runs/r20/signoff.txt): SIGNOFF FAIL, 28 checks passed, among
them slack (30 of 30; setup +0.107 ns, hold +0.019 ns), drc (3 of 3), lvs
(12 of 12), routing (6 of 6, 0 opens), parasitics, antenna, clocks, power
(255.6 mW) and ir (0.18% on VDD); excerpts in runs/r20/figures.txt. The
record wrote R20's figures to runs/signoff.csv; that file keeps R19's,
the signed-off run's, in this commit. electrical failed 17 of 19 items:
hold64577/X drives 310.7 fF in func and shift at the slow corner, against
300 fF. hold64577 is a sg13g2_dlygate4sd3_1 that the
global route stage's hold repair put on taps_wmask[120], driving the
channel buffer chan_buf_1064821 at a channel's mouth. Both ECO rounds'
repair_design runs saw it over the limit (their electrical reports: 0.31
pF against 0.30 before repair) and left it. Section "Layout run R21"
gives the cause and the fix.

Layout run R21
==============

R20 failed sign-off's electrical check on one pin. hold64577, a
sg13g2_dlygate4sd3_1 that the global route stage's hold repair put on
taps_wmask[120], drove net64575 to the channel buffer chan_buf_1064821 at
a channel's mouth, and that net read 310.7 fF at the slow corner against
the Liberty limit of 300 fF. Both ECO rounds' repair_design counted it
among their capacitance violations and left it.

The cause is in how repair_design works. It finds violations on the
loaded parasitics, which in the ECO rounds are the extracted SPEF, but it
decides where to put buffers from its own estimate of each wire, the
Steiner tree times the kit's capacitance per micron. net64575 runs 881 um
from the hold cell to the channel buffer. The placement estimate reads it
as 170 fF, under the 240 fF that the ECO rounds' 20% margin aims at, while
the extraction of the routed wire gives 307 fF. Any stage that adds cells
or wires after its last repair_design (the global route stage's hold
repair, the ECO rounds' setup and hold repair, their diodes and their
routes) can leave such a net, and nothing judged the routed wires.

The fix is a DRV stage between the ECO and mend stages (flow/drv.tcl,
commit 63d4ae9). It extracts the ECO database in a process of its own,
lists every pin over a slew or capacitance limit, and every fanout over
the limit counted without the antenna diodes, which sign-off counts as load
only. Each such net gets a sg13g2_buf_4 beside its driver that takes all
its loads. Only the new cells are legalized, only the changed nets are
routed, as in the ECO rounds, and the routed result is checked the same
way. The stage stops on a pin still over a limit, a fanout over the limit
or a line of the timer's report that it cannot read. Its first check, on
R20's ECO database, found hold64577/X, which shows the check failing on
a bad input.

R21 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=11`` at commit
63d4ae9 on R20's build. make's content stamps kept every stage up to the
ECO stage, so R21 is R20's ECO database through the DRV, mend and final
stages, with the own checks of the same commit (the antenna check's
report at commit 9620510).

- DRV stage (runs/r21/drv.txt): one pin over a limit, hold64577/X at
  0.3107 pF against 0.3000. drv_buf_1 was placed 15.1 um from its first
  spot, and 2 nets were routed again. The first route try stopped on the
  clock tree net u_ctree_fe_4_clk and the second routed clean, with one
  antenna round for one net. After the route no pin was over a limit.
  The stage took 35 minutes at 12 threads.
- Mend stage (runs/r21/mend.txt): the DRV stage's route had left 33 nets
  of rule trunk in pieces (R20's ECO rounds: 3). They were routed again
  with all 118 nets of that rule, and the second check found no fault.
- Final stage: WNS +0.107 ns, TNS 0 (runs/r21/worst_setup.txt). Every one
  of the 3,050 pins at an SRAM's edge has its diode, the farthest 61.8 um
  away, and check_antennas found 0 nets. The flow's electrical report
  lists no pin over a slew or capacitance limit.

The antenna check on the GDS was mended before R21 (commit 9620510). Its
report kept, for each gate, only the item of the first rule and layer that
the gate broke, and let the gate stand when that item was a cumulative
metal ratio of at most 220, so later layers and other rules went unjudged.
A gate at 205.1 on Metal2 and 668.5 on Metal4 passed, and so did one at
205.5 on metal and 22.8 against the via limit of 20. Now a gate stands only
when every one of its items is a cumulative metal ratio of at most 220.
``make antenna_cases`` builds both gates, and the check must fail them.
With the old report the check passed the first, so make antenna_cases
stopped (exit 2). With the new one it exits 0.
R20's report, judged again, still passes, and its two standing gates read
200.8 on every cumulative metal rule from Metal2 to TopMetal2.

Own checks on R21's final database, run by ``make signoff`` beside
sign-off: scan_shift passed (eight chains, 20,166 flops, 0 bits wrong),
reset_x passed, utilization 58.0% (reported only), power_ratio passed
(idle 28.8 mW against 234.1 mW busy, 0.1231), and the clock report met
every target (runs/r21/clock.rpt, R20's figures but for the eq region's
insertion, 2.244 ns against 2.242). The antenna check on the GDS, with
every item of every gate judged (runs/r21/antenna_gds.txt, 58 minutes at
4 threads): ANTENNA_GDS PASS, no gate over a limit. The two gates of
_402139_ (sg13g2_mux2_1) read 200.8 on the cumulative metal rule from
Metal2 to TopMetal2 and on no other rule, and stand.

Sign-off (runs/r21/signoff.txt): SIGNOFF PASS, 29 checks passed, and the
record wrote R21's figures to runs/signoff.csv. Excerpts are in
runs/r21/figures.txt.

.. list-table::
   :header-rows: 1

   * - Item
     - R20
     - R21
   * - electrical
     - 17 of 19; hold64577/X 310.7 fF against 300 (func and shift, slow)
     - 19 of 19; largest load taps_wdata[182]_reg/Q, 273.1 fF
   * - slack
     - 30 of 30; setup +0.107 ns, hold +0.019 ns
     - 30 of 30; setup +0.107 ns, hold +0.019 ns
   * - routing
     - 6 of 6; 0 of 176,757 nets open
     - 6 of 6; 0 of 176,758 nets open
   * - drc, lvs, antenna
     - 3 of 3, 12 of 12, 1 of 1
     - 3 of 3, 12 of 12, 1 of 1
   * - power, ir
     - 255.6 mW; 0.18% on VDD
     - 255.6 mW; 0.18% on VDD
   * - verdict
     - SIGNOFF FAIL, 28 checks passed
     - SIGNOFF PASS, 29 checks passed

``make views`` on R21's final database wrote every view in 1,441 s, and
the file checks and the abstract, func and shift read-backs passed; the
read-backs timed each mode and corner as the database did (func slow:
setup +0.1066 ns, hold +0.1032 ns). ``make pin_table PIN_TABLE_RUN=R21``
left every pin where it was, and ``make handoff_tables HANDOFF_RUN=R21``
wrote the clock and power tables. The integration notes give R21's
figures.

The kit's extra DRC rules were not run on R21's GDS (the release bars
leave them out above 10,000 cells), and no release run from a clean
checkout was made.

Run R16
=======

R16 was the first layout of the fixed RTL (commit da999bc) and was
stopped in detailed routing, once the clock report had shown the clk_axi
miss on its clock tree database and fix (c) had changed. Its placement
(WNS -0.232 ns) and global route (WNS -0.442 ns, no overflow) were in line
with R15's.

CI
==

``.ci/run`` on a clean clone with an empty HOME exited 0 on 63d4ae9 in
1,558 s beside R21's sign-off, and on 9620510 in 1,558 s, both with the
five layouts of ``make antenna_cases``. It exited 0 on 54ab406 in
1,338 s and on 2cefaed in 1,570 s, both with ``make antenna_cases``, and
on 8b8c244 in 1,273 s, with ``make unit_fe`` in it, and on e8c7198 in 1,554 s beside
R19's sign-off run, both at lower priority (earlier: 7f91a34 in 2,510 s,
9d2f26e in 2,952 s). Mutants passed with survivors 18, 90, 93,
107 and 110, as in release 1.1.

fe unit check
=============

The fe unit check (tests/unit/run_fe.sh) had failed since release 1.1:
129 of its 217 symbols 1 LSB off its model. The model's Gardner step
truncated the error and had no slip limit, where the plan's "Front end"
section, and the RTL, round it and cut each step at the slip limit; 104 of
the case's 205 steps differed by 1/256 sample. With the model following
the plan the check passes, 217 symbols and 0 errors, and it now runs in CI
as ``make unit_fe``. It fails on a copy of the RTL with the rounding taken
out (113 errors) and on the old model (129 errors). Its case has no step
on an exact half and reaches neither limit, so ties and the slip limit are
left to the fe_timing unit check.

What is open
============

- A release run from a clean checkout: R21 reused R20's stages up to the
  ECO stage.
- The kit's extra DRC rules on R21's GDS. On R19's GDS the front-end
  rules and LU.c did not finish in 2 h 28 min.
- The ECO rounds and the DRV stage still let the router rip up kept nets
  of the trunk rule; the mend stage repairs what that breaks.
- The items under Status in the README.
