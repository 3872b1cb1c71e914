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

![Routed slice, frozen RTL, run R10](runs/routed_r10.png)

The design is not signed off. The frozen RTL (runs/rtl_freeze.rst) has been
taken from synthesis to GDS and through a whole sign-off run in both modes
at every corner (run R10, runs/routed_r10.rst). Global and detailed routing
are clean, and DRC, LVS, equivalence, the rtl proof, power and IR drop pass.
What still fails stands in signoff/pending with its figure: size, one reset
crossing, setup and hold slack, slew and capacitance at one SRAM, port
buffers, antennas and scan_clk's port skew. The specification is
doc/plan.rst, the ports and registers are in doc/interface.rst, the chip
integration notes in doc/integration.rst and the review findings with their
tests in doc/design_review.rst.

## Targets and results

Figures come from the runs listed in runs/README.rst; each names its run.
Sign-off's figures of R10 are in runs/signoff.csv.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, four channels at 2.56 Msym/s | bench_msym_per_s at least 10.24 | 10.24, every payload symbol decided | R10 |
| 64QAM MER, 3.2 and 1.6 MHz channels, equal-density neighbours | at least 30 dB | 35.6 dB and 36.4 dB (model) | R0 |
| Bench runs | all pass | 12 of 12 pass (18 of 18 items), and on both netlists (gatesim 24 of 24) | R10 |
| Coverage | 90% of lines and branches | 99.2% and 98.4% | R10 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30) and 90% (18 of 20) | R10 |
| Planned size | about 31,000 cells (size check at most 93,000) | 127,083 cells, 19,646 flops, CHANNELS = 4 | R10 |
| Starting utilization, outline 1.3 : 1 | 52% | 52.0% at floorplan, core 2827.20 x 2173.50 um, 56.4% final | R10 |
| Placed setup slack, slow corner, 5% OCV, 0.22 ns | WNS no worse than -0.365 ns | -0.260 ns, TNS -3.9 ns | R10 |
| Global route | no overflow | none | R10 |
| Detailed route | no violation | none after six rounds | R10 |
| Routed setup, slow corner | not negative | -0.461 ns, 27 endpoints (sign-off) | R10 |
| Routed hold, both modes, every corner | not negative | func -0.272 ns; shift -3.147 ns (sign-off) | R10 |
| clk_core trunk 1.1 ns, gates within 0.2 ns | as stated | 1.23 to 1.47 ns, gates within 0.244 ns | R10 |
| clk_core insertion 2.7 ns, skew 0.6 ns | as stated | 4.28 to 5.07 ns, 1.39 ns | R10 |
| clk_axi within 0.3 ns of clk_core; clk_adc 1.5 ns, 0.5 ns | as stated | 0.86 ns; 1.20 ns and 0.06 ns | R10 |
| Idle standard-cell power | at most 15% of full load | 12.3% (27.6 mW idle) | R10 |
| Power at full load, typical corner | reported | 246.7 mW | R10 |
| Static IR drop | 3% | 0.36% on VDD, 0.16% on VSS | R10 |
| DRC, LVS | clean | clean (the kit's extra rules off above 10,000 cells) | R10 |
| Antenna | no violation | 57 nets over 200, worst 246 | R10 |
| Sign-off, both modes, every corner | SIGNOFF PASS | not passed; the misses are in signoff/pending | R10 |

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
of commit 5424113 with an empty HOME it took 22 minutes on this machine.

`make signoff` builds every stage to GDS (synthesis, floorplan, power grid,
placement with scan chains, clock trunk and trees, global route, detailed
route, an ECO stage on the routed database that is off by default, final
database and GDS), then runs the whole sign-off and the project's own
checks, which stand beside it:

| Target | Checks |
|---|---|
| `make scan_shift` | shifts a pattern through all eight chains of the final netlist, order and scan_out |
| `make reset_x` | four-state simulation (Icarus): no control output unknown after reset |
| `make utilization` | cell, SRAM and core area of the final database against the 52% start |
| `make power_ratio` | idle against full-load standard-cell power on the bench's idle stretch, typical corner |
| `make clock_report` | trunk, regional insertion and skew, clk_axi and clk_adc on the routed design |
| `make check_bad_inputs` | each of the above on a bad input, where it must fail |

Stages save a database under build/ and are redone when the content of their
inputs changes. `make unit UNIT=NAME` synthesizes and places one module alone
for timing work. Other targets: `python3 model/check_mer.py`,
`python3 model/check_bank.py`, `python3 model/make_cases.py` (regenerates
tests/cases/), and the unit checks `tests/unit/run_*.sh`.

## Status

Closed: the specification, the reference model and its cases, the RTL of
every unit (frozen), the bench, coverage and mutants, the constraints of both
modes, the floorplan and power grid, scan insertion with eight balanced
chains, placed timing, global and detailed routing, the GDS, DRC, LVS,
equivalence with the synthesized netlist and the rtl proof, power and IR
drop (run R10).

Open, with the reasons in runs/ and the figures in signoff/pending:

- The slice is 127,083 cells against the planned 31,000, above the size
  check's ceiling of 93,000. CHANNELS stays at 4, the least that meets the
  throughput target.
- Setup misses by 0.461 ns on 27 endpoints at sign-off's slow corner (the
  register read mux into cresp_rdata, the NCO's sine select), and func hold
  by 0.272 ns on the AXI write data into the coefficient port. In shift
  mode, paths between clk_adc and clk_core flops, which both run on
  scan_clk there, miss hold by up to 3.1 ns, and 41 outputs miss their hold
  budget: the flow repairs hold in func only.
- taps2 faces open rows, so its DOUT flops were left to the placer and its
  address pins are driven from afar: 14 slew and 5 capacitance misses. The
  flow inserts no port buffers (105 ports).
- 57 nets break the antenna ratio after the router's detours (worst 246).
- The reset synchronizer of clk_core drives its six regional copies from its
  first stage, which the crossing check does not accept; the fix is an RTL
  change (a single second stage ahead of the copies).
- scan_clk's port skew is 2.99 ns against 1.2 ns, because clk_adc's tree is
  3 ns shorter than clk_core's and both hang on scan_clk in shift mode.
- The clock targets of the plan (1.1 ns trunk, 2.7 ns insertion, 0.6 ns
  skew, clk_axi within 0.3 ns) were set for a 1960 x 1510 um die and are
  missed on this one (own clock report, R10).
- The flow's ECO stage (flow/eco.tcl, repair on extracted wires and a new
  detailed route) is off by default and was not used for R10. A first try
  on R10 found 21 electrical misses, a setup miss of 0.126 ns on nominal RC
  and 350 hold endpoints; it kept the old wires and left the router 1.4
  million violations after its first pass, so the stage now routes every
  wire again.
- A channel loses short bursts when its grants come closer than about 50
  ticks, though the interface allows one every 24 (runs/bench_integration.rst).
  Neither the plan nor the interface states that limit.
- Two FFT mutants survive the top-level bench; only the bank unit check sees
  them.
