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

![Routed slice, run R21](runs/routed_r21.png)

Release 1.2 is release 1.1's design with five defects at the ports fixed,
laid out anew from synthesis in one pass. The fixes: a
start word owed at a full decision buffer is no longer lost when the
channel's next burst is not sent; an AXI read no longer overtakes a
complete write that waits for the B channel; a clk_adc reset breaks the
bursts queued in the front end as well, each with its start and end word;
a sample converted between two clk_adc resets carries the first reset's
broken flag; and a burst whose mark time passes during a clk_adc reset is
broken instead of running late into the next burst, while a burst waiting
for its mark keeps the bank running. runs/release_1_2.rst is the record.

The layout that this commit's flow builds is run R21, and it got **SIGNOFF
PASS**, 29 checks in both modes at every corner (runs/r21/signoff.txt). It
puts an antenna diode beside every SRAM input and every cell input that an
SRAM output drives (flow/macro_diodes.tcl), because the nets across an
SRAM's edge broke the antenna limit of 200 on the GDS, where the SRAMs' own
metal and gates count, while sign-off's antenna check, which reads the SRAM
abstracts, passed. After the ECO stage, a DRV stage (flow/drv.tcl) buffers
each net that its extracted wires put over a slew or capacitance limit,
since repair_design places its buffers by its own wire estimate and left
one such net in run R20 (runs/release_1_2.rst, "Layout run R21").

Release 1.1's RTL and bench changes are folded into rtl/ and tb/. Its ECO
stages, patches and sign-off configuration (eco/,
signoff/brx_slice_eco.toml) stay in the tree outside the build and CI, and
they run at commit eb62aa6. Release 1.0 (commit 3be849a, run R15) and
release 1.1's ECO runs (E8, E9) are recorded in runs/release_1_0.rst and
runs/release_1_1.rst.

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the chip integration notes in doc/integration.rst and
the review findings with their tests in doc/design_review.rst.

## Targets and results

The layout figures come from run R21 (runs/release_1_2.rst, "Layout run
R21"): `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=11` at commit
63d4ae9 on run R20's build, whose stages up to the ECO stage make's content
stamps kept. Rows that name R20 come from those stages (commit 0f0ceca,
from an empty build folder), and rows that name R17 from the same
synthesis and placement. The MER comes from the reference model (R0).
runs/README.rst lists every run with its commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, four channels at 2.56 Msym/s | bench_msym_per_s at least 10.24 | 10.24, every payload symbol decided | CI on 8b8c244 |
| 64QAM MER, 3.2 and 1.6 MHz channels, equal-density neighbours | at least 30 dB | 35.6 dB and 36.4 dB (model) | R0 |
| Bench runs | all pass | 12 of 12 (18 of 18 items), with the five port defects' cases | CI on 8b8c244 |
| Coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 in control | pass; survivors 18, 90, 93, 107, 110 as in release 1.1 | CI on 8b8c244 |
| Size | about 31,000 cells and nine SRAMs | **missed**: 132,992 cells (4.3 times), 20,166 flops, nine SRAMs, CHANNELS = 4; 110,352 cells at CHANNELS = 2 (T2). The plan's "Sizes and margins", "Size", argues for keeping four channels; the customer may accept it or ask for fewer channels | R17 |
| Outline | die at most 6,260,000 um2, 52% starting utilization, 1.3 : 1 | 2850.36 x 2196.18 um, 53.4% at floorplan, 58.0% final | R17 |
| Placed setup slack, slow corner, 5% OCV, 0.22 ns | WNS no worse than -0.365 ns | -0.235 ns, TNS -1.0 ns | R17 |
| Global route | no overflow | none, 23.86% of the routing resource | R17 |
| Detailed route | no violation | 0 after the route stage (38 minutes at 12 threads) and after each ECO round's route (R20); 0 after the DRV stage's route and the mend stage's route of 118 nets; sign-off's routing check 6 of 6, 0 open of 176,758 signal nets (R21) | R20, R21 |
| Routed setup and hold, every mode and corner | not negative | met: sign-off's slack check 30 of 30 items, setup +0.107 ns and hold +0.019 ns worst (runs/r21/figures.txt); final stage WNS +0.107 ns, TNS 0 at the slow corner (runs/r21/worst_setup.txt) | R21 |
| clk_core trunk, insertion and skew; clk_adc | 1.1 ns, gates within 0.2 ns; 2.7 ns, 0.6 ns; 1.5 ns, 0.5 ns | trunk 0.663 to 0.665 ns; insertion at most 2.368 ns, skew 0.342 ns over all clk_core sinks; clk_adc 1.046 to 1.110 ns, skew 0.065 ns (runs/r21/clock.rpt) | R21 |
| clk_axi insertion within 0.3 ns of clk_core at the crossing flops | worst difference over every crossing register pair | 0.121 ns (creq_wdata[31] to cacc_wdata[31]) | R21 |
| Idle standard-cell power | at most 15% of full load | 12.3% (power_ratio 0.1231: idle 28.8 mW against 234.1 mW busy) | R21 |
| Power at full load, typical corner; static IR drop | reported; 3% | 255.6 mW on the bench workload (clock 77.7 mW, macros 21.1 mW); IR drop 0.18% on VDD and 0.08% on VSS (runs/r21/figures.txt) | R21 |
| DRC, LVS, antenna, electrical | clean | DRC 3 of 3, LVS 12 of 12, antenna 1 of 1, electrical 19 of 19 in both modes at every corner; the largest load is 273.1 fF at taps_wdata[182]_reg/Q against 300 fF at the slow corner (runs/r21/figures.txt) | R21 |
| Antenna ratio on the GDS, with the SRAMs' metal and gates | the technology LEF's 200 | met: no gate over a limit, every rule and layer of every gate judged (strict copy of the kit's deck, `make antenna_gds`); one cell's two gates read at most 200.8 on cumulative metal, within the 220 that stands (runs/r21/antenna_gds.txt) | R21 |
| Sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (runs/r21/signoff.txt); its figures are in runs/signoff.csv | R21 |

## Building and testing

The tools are the ones on the machine: Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, SymbiYosys, Python 3 with numpy, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff run signoff/brx_slice.toml` counts as signed off.

The test command is

    make ci

which runs `signoff run signoff/brx_slice.toml --only lock,design,bench,coverage,mutants`,
then the unit checks `make unit_timing unit_timing_bad unit_eq unit_fe`, the
antenna check's test layouts (`make antenna_cases`), the flow
through global placement, the placed-design check (scripts/check_placed.tcl)
and `signoff run --early` on the placed database. `.ci/run` installs what a
fresh machine lacks and calls it. On a clean clone of 63d4ae9 with an empty HOME it exited 0 in 1,558 s at lower priority beside another run, with design, bench (18 of 18 items), coverage, mutants, the unit checks, the antenna check's test layouts and the early sign-off passed.

`make signoff` builds every stage to GDS (synthesis, floorplan, power grid,
placement with scan chains, clock trunk and trees with the clk_axi balance
at the crossing pairs, global route with a diode beside each SRAM input and
each cell input that an SRAM output drives (flow/macro_diodes.tcl), detailed route, an ECO stage on the
routed database (shift-mode balance and hold repair, then two rounds of
repair on extracted wires, each routing only the nets it changed, with
antenna repair), a DRV stage (a buffer beside the driver of each net that
the extracted wires put over a slew or capacitance limit, then a route of
the changed nets and the same check on the result), a mend stage (nets
that the extraction finds open, and
nets with via cuts that sign-off's extraction would merge, routed again
with every net of a non-default rule, until a check finds none), final
database
with the pin stubs, and GDS), then runs the whole sign-off (`signoff run
-j 10`, with the release bars when `SIGNOFF_FLAGS=--release` is given) and,
beside it, the project's own checks. A whole sign-off run needs about 14 GB
in its main process and as much again for its DRC and LVS tools, so no
second one may run beside it on a 48 GB machine. The own checks:

| Target | Checks |
|---|---|
| `make scan_shift` | shifts a pattern through all eight chains of the final netlist, order and scan_out |
| `make reset_x` | four-state simulation (Icarus): no control output unknown after reset |
| `make utilization` | cell, SRAM and core area of the final database against the 52% start |
| `make power_ratio` | idle against full-load standard-cell power on the bench's idle stretch, typical corner, by region and by clock tree, registers and logic |
| `make clock_report` | trunk, regional insertion and skew, clk_axi against clk_core at every crossing register pair, and clk_adc on the routed design |
| `make antenna_gds` | antenna ratios on the final GDS with the metal and gates inside the SRAMs: the kit's antenna deck made strict at run time (diffusion, a diode's or a driver's, counts only from the metal that joins it), every rule and layer of every gate against the deck's limits. A gate whose only items are cumulative metal ratios of at most 220 stands and is listed apart |
| `make check_bad_inputs` | each of the above but `antenna_gds` (whose bad input is in `make antenna_cases`) on a bad input, where it must fail (the clk_axi pairs with clk_axi made 1 ns late), and the final stage's SRAM-pin diode check on the placed database |
| `make antenna_cases` | the antenna check on generated layouts (tests/cases/antenna_gds), which must fail three gates and pass two. It fails a 30 um2 Metal2 strip (464 on Metal2), a Metal2 strip that stands at 205 under a Metal4 strip (668.5 on Metal4), and a Metal3 strip that stands at 205.5 joined by 40 Via2 cuts (22.8 against the 20 of Ant.d). It passes a 3 um2 strip and the long strip with a diode |
| `make unit_timing` | fe_timing alone: every Gardner step, its cycle, its gain (written in any cycle) and the slip's cut against the plan's formulas |
| `make unit_timing_bad` | the fe_timing unit check on each deliberate bug in tests/cases/timing_gain (the gain taken in the wrong cycle); each must fail it |
| `make unit_fe` | bin selection and the front end (tests/unit/run_fe.sh): 217 symbols of a case against a model of the plan's RRC, Farrow interpolator, derotator and rounded Gardner step with its slip limit |
| `make unit_eq` | the equalizer, packer and tap store (tests/unit/run_eq.sh), words, carrier errors and tap entries against the bench's own model of the equations |
| `make prove_mutants` | formal equivalence runs of the surviving control mutants against their units |

Stages save a database under build/ and are redone when the content of their
inputs changes. `make views` writes the hand-off views from the final
database and reads each back (doc/integration.rst), `make pin_table` writes
doc/pin_table.rst, `make handoff_tables` writes the clock and power tables of
the integration notes from the own checks' reports, `make unit_sizes` gives
the cells of each unit, and `make unit UNIT=NAME` synthesizes and places one
module alone for timing work. Other targets: `python3 model/check_mer.py`,
`python3 model/check_bank.py` and `python3 model/make_cases.py` (regenerates
tests/cases/). The ECO flow of release 1.1 (eco/, `make eco_*` at commit eb62aa6)
and `make compare_views` are not part of this commit's build.

## Status

Closed on this commit:

- Slew, capacitance and fanout in both modes at every corner. R20's miss
  (hold64577/X at 310.7 fF against 300 fF) is repaired by the DRV stage,
  which put drv_buf_1 after hold64577 on R20's ECO database and found no
  pin over a limit after its route (runs/r21/drv.txt). Sign-off's
  electrical check passes 19 of 19 items on R21, with 273.1 fF the largest
  load.
- Antenna ratios on the GDS, with the SRAMs' own metal and gates: the
  layout puts a diode beside each of the 3,050 pins at an SRAM's edge
  (every SRAM input, and every cell input that an SRAM output drives).
  `make antenna_gds`, which judges every rule and layer of every gate, found
  no gate over a limit on R21's GDS (runs/r21/antenna_gds.txt). The two
  gates of one cell, _402139_ (sg13g2_mux2_1, on nets that no SRAM
  touches), read at most 200.8 on the cumulative metal rule from Metal2 up
  and break no other rule, so they stand. The router's check_antennas,
  which reads gate areas from the LEF where this deck reads the drawn
  poly, passed those nets.
- R21's own checks: scan_shift, reset_x, utilization (58.0%), power_ratio
  (0.1231) and clock_report (0 targets missed) passed.
- Hand-off of R21: `make views` on its final database wrote every view,
  and the file checks and the abstract, func and shift read-backs passed.
  `make pin_table` and `make handoff_tables` wrote the pin, clock and power
  tables from R21 (the pins did not move), and the integration notes give
  R21's figures (doc/integration.rst).
- The five port defects, each fixed in the RTL, described in the
  interface and the plan, and tested by a bench case that fails on release
  1.1's RTL and passes now (runs/release_1_2.rst, "The defects"). The
  intermediate fix of commit da999bc broke a burst marked just after a
  short clk_adc reset; that case is in the bench too.
- The ten specification gaps, with two figures measured on the bench: the
  timestamp phase within which 64QAM decodes (-2 to +1.25 samples) and the
  smallest lead for a grant to a stopped slice (66 ticks).
- clk_axi against clk_core, measured by the clock report at every crossing
  register pair and balanced pair by pair in the clock tree stage.
- CI: `.ci/run` on a clean clone of 63d4ae9 with an empty HOME exited 0 in
  1,558 s at lower priority beside run R21, with `make antenna_cases` and
  its five layouts in it.

Open:

- R20's detailed route took 38 minutes against 26 for R18, the diodes
  crowding the SRAMs' pin rows (61,803 violations after the first pass);
  the farthest diode lies 61.8 um from its pin.
- A release run of release 1.2 from a clean checkout with
  `SIGNOFF_FLAGS=--release` has not been made. R21 reused R20's stages up
  to the ECO stage, and R20 ran them from an empty build folder on the
  working checkout.
- The kit's extra DRC rules, which the release bars leave out above 10,000
  cells, were not run on R21's GDS. On R19's GDS the metal deck (minimum
  area, fill, slots, vias) and the LU.a, LU.d and LU.d1 decks found 0
  errors, and the front-end deck and LU.c did not finish in 2 h 28 min
  (runs/r19/drc_extra.txt).
- The mend stage works round a fault of the router: its incremental runs
  rip up kept nets of the trunk non-default rule and can leave them open
  while its own check passes. The stage finds such nets by extraction and
  routes every net of that rule afresh. The ECO rounds and the DRV stage
  still rip them up (33 nets in pieces after R21's DRV stage).
- The DRV stage repairs a net only with one buffer beside its driver, and
  stops when that leaves a pin over a limit or a fanout over the limit
  without diodes. Neither happened in R21, and no other repair is written.
- Sign-off's LVS extraction (the kit's Magic rules) reads two via cuts of
  different nets at the minimum cut spacing, 0.22 um, as one contact and
  so as a short, although the design rules allow such a pair. The mend
  stage keeps such pairs out of the layout (flow/close_cuts.py); nothing
  fails on it now, so no item is pending.
- Size: the requirements' 31,000 cells are missed by a factor of 4.3, and
  no channel count from 2 to 5 meets them (targets table).
- The fe unit check (`make unit_fe`) cannot tell which way an exact tie of
  the Gardner step rounds, because no step of its case falls on a half; the
  fe_timing unit check covers ties. Its case never reaches the slip or step
  limits either.
- Grants that go to a stopped slice with less than 66 ticks of lead are
  marked on old frames and fail. The bench's cases set `late_ticks` to 8
  and send every grant early; the interface gives 66 ticks as the setting
  that turns such grants into late grants.
- The pin placement is offered to the MAC and chip-top owners
  (doc/integration.rst), and neither has accepted it.
- Mutant survivors 18, 90, 93, 107 and 110 as in release 1.1: 93 is proved
  equivalent, 110 only while frames start at least 21 cycles apart, and 18,
  90 and 107 are killed only by the unit checks, which sign-off's mutant
  check does not run.
- RV15 (a Gardner step still in flight taken by a burst that starts on the
  sample where a clk_adc reset breaks the burst before it) is open and has
  no test. RV16 (a tap write 54 cycles after arrival after a converter
  reset, against the plan's 53) is open.
- Test weaknesses: the bench sees a burst's slip only to about 72 samples;
  the long clk_adc reset bound is eleven times the measured delay; no run
  checks the end word's deadline while mac_dec_ready is low; the second
  reset of reset_twice must fall in a window of about 20 samples for the
  old defect to show, so a pipeline change could hide it without a
  failure; owed_start assumes 16 places in the decision buffer; the AXI
  case also requires the order of the two write responses; the queue and
  two-reset cases use wide channels only.
- Noticed and left: with two bursts of one channel broken by one flush,
  BURSTS_BROKEN counts one and WB_SKIPPED two, as the interface's counter
  rules say; a channel disabled right after a clk_adc reset keeps its
  broken queued bursts until it is enabled again, and a burst pending in
  bin selection on a disabled channel keeps the bank clock running (neither
  tested).
