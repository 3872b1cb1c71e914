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

![Routed slice, run R13](runs/routed_r13.png)

The design is not signed off, and release 1.0 is not made. Run R13 was one
`make signoff` from a clean checkout of commit c1c62f1 (runs/signoff_r13.rst):
the flow reached the GDS in 217 minutes with setup and hold met in both
modes at every corner and every clock target met, and the project's own
checks passed; but its sign-off step was killed by the out-of-memory killer
when a second whole sign-off run was started beside it, and that second run
(the record of R13) found 50 opens, nets that the ECO stage's shift session
added without global routes. The flow is fixed for both (commit 505d1d5),
but not yet run again. What R13 still misses stands in signoff/pending:
the opens (lvs, parasitics, routing) and slew on scan_mode's net and a few gates,
most likely behind it (electrical).
The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the chip integration notes in doc/integration.rst and
the review findings with their tests in doc/design_review.rst.

## Targets and results

Figures come from the runs listed in runs/README.rst; each names its run.
R13's figures come from its flow reports, its own checks (run by `make
signoff`) and its sign-off record run (`signoff run --record` on R13's
build, which wrote runs/signoff.csv).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, four channels at 2.56 Msym/s | bench_msym_per_s at least 10.24 | 10.24, every payload symbol decided | R13 |
| 64QAM MER, 3.2 and 1.6 MHz channels, equal-density neighbours | at least 30 dB | 35.6 dB and 36.4 dB (model) | R0 |
| Bench runs | all pass | 12 of 12 (18 of 18 items), and on both netlists (gatesim 24 of 24) | R13 |
| Coverage | 90% of lines and branches | 99.2% and 98.4% | R13 |
| Mutants | 85% of 30, 70% of 20 in control | passes (2 of 2 items) | R13 |
| Planned size | about 127,000 cells (size check at most 254,000) | 130,784 cells, 19,993 flops, CHANNELS = 4 | R13 |
| Outline | die at most 6,260,000 um2, 52% starting utilization, 1.3 : 1 | 2850.36 x 2196.18 um (6,259,913 um2), 52.9% at floorplan, 57.4% final | R13 |
| Placed setup slack, slow corner, 5% OCV, 0.22 ns | WNS no worse than -0.365 ns | -0.266 ns, TNS -4.2 ns | R13 |
| Global route | no overflow | none | R13 |
| Detailed route | no violation | none, in the route and in the ECO stage's route | R13 |
| Routed setup, slow corner | not negative | +0.144 ns (flow's extraction at sign-off's RC); sign-off's slack check: every setup and hold item passes | R13 |
| Routed hold, both modes, every corner | not negative | func and shift +0.026 ns at worst (fast corner) | R13 |
| clk_core trunk 1.1 ns, gates within 0.2 ns | as stated | 0.680 ns, gates within 0.001 ns | R13 |
| clk_core insertion 2.7 ns, skew 0.6 ns | as stated | 1.999 to 2.590 ns, skew 0.591 ns over all 19,457 sinks | R13 |
| clk_axi within 0.3 ns of clk_core; clk_adc 1.5 ns, 0.5 ns | as stated | 0.141 ns; 1.023 ns and 0.021 ns | R13 |
| Idle standard-cell power | at most 15% of full load | 12.2% (28.2 mW idle, 230.9 mW busy; the ungated part is 28.0 mW of the idle) | R13 |
| Power at full load, typical corner | reported | 252.9 mW (sign-off's power check, SRAMs included) | R13 |
| Static IR drop | 3% | 0.15% on VDD, 0.08% on VSS | R13 |
| DRC, LVS | clean | DRC clean (3 of 3); LVS 50 opens | R13 |
| Antenna | no violation | none (61 nets repaired to 0 in the ECO stage) | R13 |
| Sign-off, both modes, every corner | SIGNOFF PASS | not passed; the misses are in signoff/pending | R13 |

## Building and testing

The tools are the ones on the machine: Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff
run signoff/brx_slice.toml` counts as signed off.

The test command is

    make ci

which runs `signoff run signoff/brx_slice.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement, the placed-design check
(scripts/check_placed.tcl) and `signoff run --early` on the placed database.
`.ci/run` installs what a fresh machine lacks and calls it. On a clean clone
with an empty HOME it exited 0 in 1,719 s (29 minutes) on commit c1c62f1,
while R13's placement ran beside it, and in 1,593 s on commit c12e66a.

`make signoff` builds every stage to GDS (synthesis, floorplan, power grid,
placement with scan chains, clock trunk and trees, global route, detailed
route, an ECO stage on the routed database (shift-mode balance and hold
repair, then repair on extracted wires, a new detailed route and antenna
repair), final database and GDS), then runs the whole sign-off
(`signoff run -j 10`) and, beside it, the project's own checks. A whole
sign-off run needs about 14 GB in its main process and as much again for
its DRC and LVS tools, so no second one may run beside it on a 48 GB
machine (R13's was killed). The own checks:

| Target | Checks |
|---|---|
| `make scan_shift` | shifts a pattern through all eight chains of the final netlist, order and scan_out |
| `make reset_x` | four-state simulation (Icarus): no control output unknown after reset |
| `make utilization` | cell, SRAM and core area of the final database against the 52% start |
| `make power_ratio` | idle against full-load standard-cell power on the bench's idle stretch, typical corner, by region and by clock tree, registers and logic |
| `make clock_report` | trunk, regional insertion and skew, clk_axi and clk_adc on the routed design |
| `make check_bad_inputs` | each of the above on a bad input, where it must fail |

Stages save a database under build/ and are redone when the content of their
inputs changes. `make views` writes the hand-off views from the final
database and reads each back (doc/integration.rst), `make pin_table` writes
doc/pin_table.rst, `make unit_sizes` gives the cells of each unit, and `make
unit UNIT=NAME` synthesizes and places one module alone for timing work. Other targets: `python3 model/check_mer.py`,
`python3 model/check_bank.py`, `python3 model/make_cases.py` (regenerates
tests/cases/), and the unit checks `tests/unit/run_*.sh`.

## Status

Closed: the specification, the reference model and its cases, the RTL of
every unit, the bench (12 runs, including grants at the interface's minimum
spacing), coverage and mutants, the constraints of both modes, the
floorplan on the fixed outline and the power grid, scan insertion with eight
balanced chains, placed timing, the planned clock tree (every clock target
met on R13's routed design), global and detailed routing, setup and hold in
both modes at every corner, antennas, DRC, power and the idle ratio,
crossings, equivalence with the synthesized netlist, gate-level simulation,
the pin table and power by region on R13, and the hand-off views, which
R13 wrote but whose func and shift read-backs stop on its opens (the pin
placement is offered, and its acceptance by the MAC and chip-top owners is
open).

Open, with the reasons in runs/signoff_r13.rst and the figures in
signoff/pending:

- 50 opens from the ECO stage (lvs, parasitics, routing, and the views'
  func and shift read-backs). The flow now routes the shift session's changes
  globally and stops on an open net (commit 505d1d5); it has not run again.
- Slew over the limit on scan_mode's net, which R13's flow held by case
  analysis and never buffered, and on a few gates, most likely behind it
  (electrical). The flow now buffers scan_mode and releases it for repair
  (commit b8c3edb, checked at placement only).
- One `make signoff` from a clean checkout with a sign-off step that runs to
  its end, release 1.0 and `signoff run --release`.
