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
specification, the reviews, the model, the new bench stretches, the RTL
change with the step's extra pipeline cycle and the ECO's scripts are in,
and the bench fails on 1.0's RTL and passes on 1.1's. The ECO's routing
stage now routes the change to no violation, but the new logic misses the
clock by up to 12.4 ns on the extracted routes, so 1.1 has no signed-off
layout yet (Status below, and runs/release_1_1.rst).

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the chip integration notes in doc/integration.rst and
the review findings with their tests in doc/design_review.rst. Both
documents describe release 1.1, and say where 1.0 differed.

## Targets and results

These are release 1.0's figures. Release 1.1 has none on the routed design
yet. The figures come from run R15 (runs/release_1_0.rst), one `make signoff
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

## Building and testing

The tools are the ones on the machine: Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, SymbiYosys, Python 3 with numpy, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff run signoff/brx_slice.toml` (release 1.0) or `signoff run
signoff/brx_slice_eco.toml` (release 1.1) counts as signed off.

The test command is

    make ci

which runs `signoff run signoff/brx_slice.toml --only lock,design,bench,coverage,mutants`,
then `make eco_src unit_timing unit_eq` and `signoff run signoff/brx_slice_eco.toml
--only design,bench` on release 1.1's patched copy, the flow through global
placement, the placed-design check (scripts/check_placed.tcl) and `signoff
run --early` on the placed database. `.ci/run` installs what a fresh machine
lacks and calls it. On a clean clone with an empty HOME it exited 0 in
1,227 s on commit 0829966, with every function check of both
configurations passed (1.0: bench 18 of 18 items, coverage, mutants; 1.1:
the fe_timing unit check, design with 12 runs, bench 18 of 18 items).
The equalizer unit check joined `make ci` later; `make eco_src unit_timing
unit_eq` on a clean clone of fd47357 with an empty HOME exited 0 in 39 s,
and the whole `.ci/run` has not run since 0829966.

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
| `make unit_timing` | release 1.1's fe_timing alone: every Gardner step, its cycle and the slip's cut against the plan's formulas |
| `make unit_eq` | release 1.1's equalizer, packer and tap store (tests/unit/run_eq.sh), words, carrier errors and tap entries against the bench's own model of the equations |
| `make prove_mutants` | formal equivalence runs of the surviving control mutants against their units |

Stages save a database under build/ and are redone when the content of their
inputs changes. `make views` writes the hand-off views from the final
database and reads each back (doc/integration.rst), `make pin_table` writes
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
  specification (findings RV8 to RV12, each with its fix and test), and
  the step's extra pipeline cycle, reviewed by a second pass (RV15);
- the model with the slip limit, and the cases slip_queue, slip_window and
  levels_edge with the model's expected words;
- the bench changes as patches in eco/. On 1.0's RTL four runs fail
  (grants with slip_queue, back_to_back with slip_window, silent_grant's
  slip stretches and reset_adc's long clk_adc reset); on 1.1 all twelve
  pass;
- the RTL change as eco/rtl.patch, whose step path arrives at 6.23 ns at
  synthesis against the 7.299 ns period, and the fe_timing unit check that
  kills the two survivors the slice bench leaves in fe_timing (12 and 90);
- the ECO's layout stages (eco/physical.mk): change list, placement with
  every 1.0 cell fixed, the eight chains balanced at 2,512 flops and setup
  repair of the new logic, and a routing stage that routes the changed nets
  in a session of their own with release 1.0's clock nets held and every
  other net's guides, so that the router may move release 1.0's nets
  beside them (run E5: none of 8,796 violations left after 14 passes, 963
  release 1.0 nets moved);
- the frozen table of the ECO's configuration (`make eco_frozen`), which
  passes on the placed ECO database, and goals on its figures;
- formal runs of mutants 93 and 110 (`make prove_mutants`), and the
  equalizer unit check (`make unit_eq`) that kills mutant 107;
- `make eco_views` for 1.1's hand-off views, not yet run.

Open:

- Release 1.1 is not signed off. The new logic misses the clock once
  routed: fe_timing's step path by 12.4 ns on E5's extracted routes (5.4
  ns after the routing stage's sizing), the slip limits by 4.8 ns and the
  regional enables by 2.3 ns. Placement scatters the new cones around
  release 1.0's fixed cells (the new nets' length nearly doubles in
  legalization), and the new nets carry twice the capacitance per um of
  release 1.0's (runs/release_1_1.rst, "Development runs"). Then the final
  stage and GDS, sign-off of signoff/brx_slice_eco.toml, the own checks on
  the ECO's database, the release run of `make signoff` from a clean
  checkout, `signoff run --record` on its build, and 1.1's hand-off views
  are still to come, so doc/integration.rst describes release 1.0's.
- The pin placement is offered to the MAC and chip-top owners
  (doc/integration.rst), and neither has accepted it.
- Mutant 110 is proved equivalent at its unit only while frames start at
  least 21 cycles apart, so at the slice it rests on the lead-time rule,
  which the bench asserts at the MAC port but nothing proves. Survivors 12,
  90 and 107 are killed only by the unit checks, which sign-off's mutant
  check does not run.
- RV15 (a late Gardner step taken by the next burst after a flush in a
  short sample gap, present in 1.0 too) is open and has no test.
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
  (RV14). The fix is in the ECO's layout stages and has not been run on a
  1.1 GDS.
- runs/signoff.csv holds release 1.0's figures from R15's build (`signoff
  run --record` with the eight checks that make them). Release 1.1's
  configuration has no recorded figures yet.
