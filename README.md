# Muchalat-BRX slice

`brx_slice` is one slice of a four-channel DOCSIS upstream burst receiver on
IHP SG13G2 at 137 MHz. It takes one return port's 12-bit samples at
102.4 Msps, splits 5 to 42 MHz into 3.2 MHz bins with a 32-branch polyphase
filter bank and one real FFT, demodulates up to four bursts at a time through
a shared front end (RRC, Farrow interpolator, derotator, timing loop), an
8-tap complex LMS equalizer and a QPSK to 64QAM slicer, and hands 32-bit
decision words to the MAC. Nine kit SRAMs hold the sample ring, the prototype
coefficients and the converged taps of 256 modems. clk_core runs on a planned
trunk to four regional clock gates (bank, fe, eq, mem) so that an idle port
stops most of its clock tree.

![Routed slice, run R15](runs/routed_r15.png)

Release 1.0 is signed off. It is commit 3be849a, and run R15 on it, one
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout, gave SIGNOFF
PASS with the release bars (30 checks passed, four not applicable) and
passed every own check (runs/release_1_0.rst). `make views` on R15's final
database wrote the hand-off views and read each back.

Release 1.1 is in progress and not signed off. It fixes two functional
defects of 1.0 as an ECO on 1.0's routed database: behind a burst whose
symbol instants slip late under an interferer, a fifth marked burst could be
dropped without a word (design review RV6), and a burst that slipped past
its scheduler window waited for an unrelated grant to send its end word
(RV7). The timing step is now rounded and each burst's slip is held within
16 samples, and a burst that the front end still holds keeps the bank
clock running. The RTL and bench changes are patches in eco/, which make
applies to a copy under build/eco1, so rtl/, tb/ and the 1.0 flow are
unchanged and `make signoff_1_0` still rebuilds and signs off 1.0. The
ECO's stages now reach a final database and GDS whose new logic meets the
clock: on run E8 (commit c0b62b8's files) sign-off of
signoff/brx_slice_eco.toml with the release bars passed 28 checks (slack
+0.027 ns setup, +0.020 ns hold; clocks, electrical, DRC, LVS, antenna,
equivalence, gate-level simulation, mutants, frozen) and every own check
passed, but its verdict is SIGNOFF FAIL on two items listed in
signoff/pending: the goal on nets rerouted (3,787 against 2,450, a goal
derived without the new nets) and the missing release 1.1 row of
runs/signoff.csv. The release run from a clean checkout has not run (Status
below, and runs/release_1_1.rst).

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the chip integration notes in doc/integration.rst and
the review findings with their tests in doc/design_review.rst. Both
documents describe release 1.1, and say where 1.0 differed.

## Targets and results

These are release 1.0's figures. Release 1.1's figures on its development
run E8 follow the table; 1.1 has no release run yet. The figures come from run R15 (runs/release_1_0.rst), one `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit 3be849a, and the MER
from the reference model (R0). runs/README.rst lists every run with its
commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, four channels at 2.56 Msym/s | bench_msym_per_s at least 10.24 | 10.24, every payload symbol decided | R15 |
| 64QAM MER, 3.2 and 1.6 MHz channels, equal-density neighbours | at least 30 dB | 35.6 dB and 36.4 dB (model) | R0 |
| Bench runs | all pass | 12 of 12 (18 of 18 items), and on both netlists (gatesim 24 of 24) | R15 |
| Coverage | 90% of lines and branches | 99.2% and 98.4% | R15 |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 85% (17 of 20) | R15 |
| Planned size | about 127,000 cells (size check at most 254,000) | 130,784 cells, 19,993 flops, CHANNELS = 4 | R15 |
| Outline | die at most 6,260,000 um2, 52% starting utilization, 1.3 : 1 | 2850.36 x 2196.18 um (6,259,913 um2), 52.9% at floorplan, 57.4% final | R15 |
| Placed setup slack, slow corner, 5% OCV, 0.22 ns | WNS no worse than -0.365 ns | -0.266 ns, TNS -4.2 ns | R15 |
| Global route | no overflow | none, 23.35% of the routing resource | R15 |
| Detailed route | no violation | none, in the route and in the ECO stage's route | R15 |
| Routed setup, every mode and corner | not negative | +0.210 ns at the slow corner (sign-off's slack check) | R15 |
| Routed hold, every mode and corner | not negative | +0.018 ns at the fast corner, func and shift | R15 |
| Slew, capacitance, fanout | within the kit's and the SRAMs' limits | 19 of 19 items; worst slew 0.530 ns against 0.595 at an SRAM input | R15 |
| clk_core trunk 1.1 ns, gates within 0.2 ns | as stated | 0.658 ns to each of the four gates (matched to 0.000 ns) | R15 |
| clk_core insertion 2.7 ns, skew 0.6 ns | as stated | 1.969 to 2.548 ns, skew 0.579 ns over all 19,457 sinks | R15 |
| clk_axi within 0.3 ns of clk_core; clk_adc 1.5 ns, 0.5 ns | as stated | 0.141 ns; 1.006 ns and 0.019 ns | R15 |
| Idle standard-cell power | at most 15% of full load | 12.2% (28.2 mW idle, 231.9 mW busy; the ungated part is 28.0 mW of the idle) | R15 |
| Power at full load, typical corner | reported | 252.9 mW (sign-off's power check, 21.1 mW of it in the SRAMs) | R15 |
| Static IR drop | 3% | 0.156% on VDD, 0.080% on VSS | R15 |
| DRC, LVS | clean | DRC 3 of 3, LVS 12 of 12 | R15 |
| Antenna | no violation | none (68 nets repaired to 0 in the ECO stage) | R15 |
| Sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS with the release bars | R15 |

Release 1.1 on run E8 (a clone of commit c0b62b8, sign-off with the release
bars; runs/release_1_1.rst), not released:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench runs, gate level | all pass | 18 of 18 items, gatesim 24 of 24 | E8 |
| Mutants | 85% of 30, 70% of 20 in control | pass; survivors 18, 90, 93, 107, 110, each killed by a unit check or proved (runs/release_1_1.rst) | E8 |
| Routed setup and hold, every mode and corner | not negative | +0.027 ns (slow), +0.020 ns (fast) | E8 |
| clk_core insertion 2.7 ns, skew 0.6 ns | as stated | 2.230 to 2.564 ns by region, skew 0.595 ns over all sinks | E8 |
| Idle standard-cell power | at most 15% of full load | 12.1% | E8 |
| Power at full load, typical corner | reported | 254.45 mW | E8 |
| DRC, LVS, antenna, electrical | clean | pass (3, 12, 1, 19 items) | E8 |
| Frozen design (ports, pins, outline, clock tree, placement) | unchanged but for the listed changes | 7 of 7; 1,930 cells added, 648 removed, 0 resized, 0 moved | E8 |
| Goal on nets rerouted | at most 2,450 | 3,787, missed (signoff/pending) | E8 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: goals and record, both pending | E8 |

## Building and testing

The tools are the ones on the machine: Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, SymbiYosys, Python 3 with numpy, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff run signoff/brx_slice.toml` (release 1.0) or `signoff run
signoff/brx_slice_eco.toml` (release 1.1) counts as signed off.

The test command is

    make ci

which runs `signoff run signoff/brx_slice.toml --only lock,design,bench,coverage,mutants`,
then `make eco_src unit_timing unit_timing_bad unit_eq` and `signoff run signoff/brx_slice_eco.toml
--only design,bench` on release 1.1's patched copy, the flow through global
placement, the placed-design check (scripts/check_placed.tcl) and `signoff
run --early` on the placed database. `.ci/run` installs what a fresh machine
lacks and calls it. On a clean clone of c0b62b8 with an empty HOME it exited
0 in 1,264 s, with every function check of both configurations passed (1.0:
bench 18 of 18 items, coverage, mutants; 1.1: the fe_timing and equalizer
unit checks, design with 12 runs, bench 18 of 18 items).

`make signoff` builds release 1.1: release 1.0's stages to its final
database and GDS, then the ECO's stages on it (eco/physical.mk: the change
list from the patched synthesis, placement of the changed cells with every
1.0 cell fixed, routing of the changed nets, repair confined to them,
antennas, pin stubs, final database and GDS), then the whole sign-off of
signoff/brx_slice_eco.toml beside the own checks on the ECO's database
(`make eco_checks`). `make signoff_1_0` is release 1.0's sign-off, which
builds every stage to GDS (synthesis, floorplan, power grid,
placement with scan chains, clock trunk and trees, global route, detailed
route, an ECO stage on the routed database (shift-mode balance and hold
repair, then repair on extracted wires, a new detailed route and antenna
repair), final database and GDS), then runs the whole sign-off
(`signoff run -j 10`, with the release bars when `SIGNOFF_FLAGS=--release`
is given) and, beside it, the project's own checks. It took 294
minutes on R15. A whole sign-off run needs about 14 GB in its main process
and as much again for its DRC and LVS tools, so no second one may run beside
it on a 48 GB machine. The own checks:

| Target | Checks |
|---|---|
| `make scan_shift` | shifts a pattern through all eight chains of the final netlist, order and scan_out |
| `make reset_x` | four-state simulation (Icarus): no control output unknown after reset |
| `make utilization` | cell, SRAM and core area of the final database against the 52% start |
| `make power_ratio` | idle against full-load standard-cell power on the bench's idle stretch, typical corner, by region and by clock tree, registers and logic |
| `make clock_report` | trunk, regional insertion and skew, clk_axi and clk_adc on the routed design |
| `make check_bad_inputs` | each of the above on a bad input, where it must fail |
| `make eco_checks` | the five checks above on the ECO's final database (release 1.1) |
| `make unit_timing` | release 1.1's fe_timing alone: every Gardner step, its cycle, its gain (written in any cycle) and the slip's cut against the plan's formulas |
| `make unit_timing_bad` | the fe_timing unit check on each deliberate bug in tests/cases/timing_gain (the gain taken in the wrong cycle); each must fail it |
| `make unit_eq` | release 1.1's equalizer, packer and tap store (tests/unit/run_eq.sh), words, carrier errors and tap entries against the bench's own model of the equations |
| `make prove_mutants` | formal equivalence runs of the surviving control mutants against their units |

Stages save a database under build/ and are redone when the content of their
inputs changes. `make views` writes the hand-off views from the final
database and reads each back (doc/integration.rst), `make compare_views` compares release 1.0's views
with 1.1's (`make eco_views`) and fails on a missing or unreadable view
(seen failing on a cut timing model), `make pin_table` writes
doc/pin_table.rst, `make handoff_tables` writes the clock and power tables of
the integration notes from the own checks' reports, `make unit_sizes` gives
the cells of each unit, and `make unit UNIT=NAME` synthesizes and places one
module alone for timing work. Other targets: `python3 model/check_mer.py`,
`python3 model/check_bank.py`, `python3 model/make_cases.py` (regenerates
tests/cases/), and the unit checks `tests/unit/run_*.sh`.

## Status

Release 1.0 is closed and signed off on R15: the specification, the
reference model and its cases, the RTL of every unit, the bench (12 runs,
including grants at the interface's minimum spacing), coverage and mutants,
the constraints of both modes, the floorplan on the fixed outline and the
power grid, scan insertion with eight balanced chains, placement, the
planned clock tree with every clock target met, global and detailed
routing, setup and hold in both modes at every corner, slew and
capacitance, antennas, DRC, LVS, IR drop, power and the idle ratio,
crossings, equivalence with the synthesized netlist, gate-level simulation,
and the hand-off views with their read-backs (doc/integration.rst).

Release 1.1 (runs/release_1_1.rst) has, on this commit:

- the specification of the slip limit, the held-burst term of the gate
  enables and the end word's deadline, reviewed once against the
  specification (findings RV8 to RV12, each with its fix and test), the
  step's first extra pipeline cycle, reviewed by a second pass (RV15), and
  its second, reviewed by a third (RV17, RV18, RV15 widened);
- the model with the slip limit, and the cases slip_queue, slip_window and
  levels_edge with the model's expected words;
- the bench changes as patches in eco/. On 1.0's RTL four runs fail
  (grants with slip_queue, back_to_back with slip_window, silent_grant's
  slip stretches and reset_adc's long clk_adc reset); on 1.1 all twelve
  pass;
- the RTL change as eco/rtl.patch, with the step's shift and limits in a
  cycle of their own (the step reaches the schedule 17 cycles after
  sel_valid), and the fe_timing unit check that kills the survivors the
  slice bench leaves in fe_timing (18 and 90 on this RTL);
- the ECO's layout stages (eco/physical.mk): change list, placement with
  every 1.0 cell fixed, the new cells spread in the room that 1.0's cells
  leave, buffers for tight 1.0 drivers and beside weak drivers of long
  critical nets, the chains balanced at 2,517 flops, routing of the changed
  nets in a session of their own, repair, own diode insertion, shift hold,
  pin stubs, final database, GDS and change report. Run E8 (clone of
  c0b62b8, 4 placement and 8 routing threads): setup +0.027 ns and hold
  +0.020 ns at sign-off, clock targets met (skew 0.595 ns over all clk_core
  sinks against 0.60), 1,930 cells added, 648 removed, none of 1.0's
  resized or moved (runs/e8/, runs/routed_e8.png);
- sign-off of E8's build with the release bars: 28 checks passed, SIGNOFF
  FAIL on goals (nets_rerouted, against a goal since derived again with the
  new and removed nets: 5,086) and record; every own check passed;
- the closure stage (eco/closure.tcl), added after run E9, the try at the
  release run: from a clean clone, release 1.0 came out with R15's slack
  (+0.210 ns), but the ECO's routing did not repeat E8's and missed setup
  by 0.010 ns on a release 1.0 path; the closure stage's two buffers gave
  +0.110 ns setup and +0.020 ns hold, and every own check passed (skew
  0.596 ns against 0.60; runs/e9/, runs/routed_e9.png). signoff refused
  `--release` with `--record`, so E9 has no sign-off verdict;
- `make eco_views` for 1.1's hand-off views, not yet run.

Open:

- Release 1.1 is not signed off. The record's row for its configuration
  is committed (`signoff run signoff/brx_slice_eco.toml --record --only
  bench,size,placement,routing,power,slack,constrained,exceptions` on E9's
  build: eight checks passed, setup +0.1103 ns, hold +0.0203 ns, 254.44
  mW); sign-off with the release bars is to come; a full release run from one
  clean checkout takes about 265 minutes. 1.1's hand-off views, `make
  compare_views` and the kit's extra rules on 1.1's GDS have not run, so
  doc/integration.rst gives release 1.0's figures.
- The ECO's routing does not repeat between runs at the same thread
  counts (E8, E9). Margins: setup +0.110 ns after the closure stage on E9
  (1.0: +0.210 ns), clk_core skew 0.596 ns against 0.60 ns.
- The pin placement is offered to the MAC and chip-top owners
  (doc/integration.rst), and neither has accepted it.
- Mutant 110 is proved equivalent at its unit only while frames start at
  least 21 cycles apart, so at the slice it rests on the lead-time rule,
  which the bench asserts at the MAC port but nothing proves. Survivors 12,
  90 and 107 (18 and 90 on the current RTL) are killed only by the unit
  checks, which sign-off's mutant check does not run.
- RV15 (a late Gardner step taken by the burst that takes over on a
  flushed sample, present in 1.0 too and widened by the second extra cycle:
  such a burst can lie 20 samples from its grant) is open and has no test.
  RV18 (a LOOPS write while a step is in flight) is tested by a unit case
  of `make unit_timing`, which fails on two deliberate bugs
  (`make unit_timing_bad`).
- RV16: after a converter reset, a first symbol one frame behind a
  marker has its taps written 54 cycles after arrival, past the plan's
  bound of 53 (the equalizer unit check's handover case). Every word is
  right, and it is open.
- The bench can see a burst's slip only to within about 72 samples, so the
  16-sample limit itself is checked by the queue and window cases, not
  directly. The long clk_adc reset stretch's bound is eleven times the
  measured delay. No run checks the end word's deadline while
  mac_dec_ready is low.
- The kit's extra DRC rules flag the 31 unread input pins of R15's GDS
  (RV14). E8's GDS has the 31 stubs of the fix, and the extra rules have
  not been run on it.
- runs/signoff.csv holds release 1.0's figures from R15's build (`signoff
  run --record` with the eight checks that make them). Release 1.1's
  configuration has no recorded figures yet.
