=====================================
R10: the frozen RTL routed and signed
=====================================

R10 takes the frozen RTL from synthesis to GDS with the flow of this
record's commits, and runs the whole sign-off on it in both modes at every
corner. Before it, R9 had reached global route with 2,972 overflows over the
SRAM stacks. This record gives the cause of that overflow, what fixed it,
and the figures of the first clean route.

Overflow over the SRAM stacks
=============================

The SRAMs block Metal1 to Metal4, so nothing crosses them upright, and a
channel between two stacked SRAMs opens on one side only (east for the bank
stack, west for the tap stack). In R9, 2,779 of the 3,119 overflows of the
first global route lay in gcells of zero capacity over the SRAMs, on 178
nets. Each of them joined a channel to a pin in another channel of the same
stack, or to logic above or below the stack: the ring write bus, the
coefficient and tap read data, and bank logic that global placement had put
into the channels (1,571 cells in the ring2/ring3 channel). The router's
Steiner tree runs such a net straight across the macro, and its maze search,
bounded near the net, never finds the way round the stack.

We tried three fixes on R9's tree database, judged at global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
   * - R9
     - none
     - 3,119 (2,779 over the SRAMs)
   * - E1
     - a buffer outside each channel's mouth for nets that cross (615; a name lookup missed 354 more)
     - 3,857
   * - E2
     - the same for every crossing net, mouths beyond the whole stack (761)
     - 4,420, piled up at the tap stack's mouths
   * - E3
     - the buffers in the channels' own rows at the open end (998)
     - 7,024, crossings of ring3 and taps2 along their whole width

The buffers only moved the problem. With general logic in the channels,
every net of a channel had to leave by its open end, which has room for
about 2.5 nets an um on Metal3 and Metal5, and the channels were sized at
60 to 70 um. The coefficient pair alone brings about 400 nets out (DIN,
DOUT and BM of both SRAMs).

The fix for R10 is in the floorplan and placement:

- Channels are sized for the nets that leave them: 90 um for a ring pair,
  160 um for the coefficient pair and 90 um for each tap SRAM.
- A soft blockage over each channel keeps global placement's general logic
  out (flow/channel_attach.tcl).
- The DOUT flops and the ties of each SRAM whose pins face a channel are
  placed at their pins before global placement, fixed during it and
  released after it (1,972 cells). taps2 faces open rows and is left to the
  placer.
- Before global route, a buffer at the channel's open end takes the pins
  of each net that still has to go round the stack (547, 14 of them on
  clock nets, flow/channel_split.tcl). Repair leaves them in place, and hold
  repair may use them.

The first global route of R10 had no overflow, and none was left after
repair and antenna repair.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Utilization
     - Notes
   * - synthesis
     -
     -
     -
     - 127,083 cells, 19,646 flops (R9: 128,724 and 19,684)
   * - floorplan
     -
     -
     - 52.0%
     - core 2827.20 x 2173.50 um, die 2850.36 x 2196.18 um
   * - placement
     - -0.260
     - -3.887
     - 54.3%
     - worst path the NCO's sine select, as in R9
   * - trunk and trees
     - -0.290
     - -4.806
     - 56.1%
     - placement parasitics
   * - global route and repair
     - -0.449
     - -31.4
     - 56.4%
     - no overflow, 100 hold buffers, 304 diodes in three rounds
   * - detailed route
     -
     -
     -
     - 58,673 violations after the first pass, then 21,368, 19,181, 391, 3
       and none after the sixth round (43 min, 12 threads)
   * - final, extracted
     - -0.126
     - -0.143
     - 56.4%
     - flow's own extraction, nominal RC

Synthesis now maps register arrays to flops before the memory passes. It
had widened arrays such as the eight 32-bit event counters into two 128-bit
words, whose flops matched no RTL register, so sign-off's rtl check could
not pair them (3,877 registers unproved on R9's netlist). On this netlist
rtl first left 16 registers unproved, all of them behind ten flops that
synthesis merges with equal ones. The sign-off configuration now lists
those as retimed, and rtl passes on R10.

Most of the router's early violations were Metal2 shorts and spacing
(10,844 and 9,514 after the second round). The global routes had left
Metal4 and Metal5 about 90% free, and wider layer adjustments (0.65, 0.5,
0.15) would have pushed wires up; the router cleared the lot in its fourth
round before that variant was needed, so it was stopped at global route.

Sign-off
========

The whole run was made as six groups side by side, each with its own
output folder, and mutants and goals again on their own (mutants stopped on
a busy file the first time, and goals needs the bench's figure in the same
run). Each group recorded its figures in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - function
     - design, bench (18 of 18), coverage, mutants (28 of 30, 18 of 20),
       gatesim (24 of 24) pass
   * - logic
     - structure, equiv and rtl pass; size fails (127,083 cells); crossings
       fails on the clk_core reset synchronizer, whose first stage feeds six
       copies
   * - layout
     - placement, macros, grid, routing, power (246.7 mW) and ir (0.36%)
       pass; antenna fails on 57 nets
   * - decks
     - drc and lvs pass (the kit's extra rules off above 10,000 cells)
   * - timing
     - corners, parasitics, sdc, constrained and exceptions pass; slack,
       clocks and electrical fail
   * - project
     - goals pass (bench_msym_per_s 10.24)

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.46091 ns, u_csr.select_word[4]_reg/Q to cresp_rdata[8]_reg/D; 27 of 40154 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.2719 ns, creq_wdata[14]_reg/Q to cacc_wdata[14]_reg/D; 54 of 40137 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.14804 ns, u_fft.u_split.prepared_a_re[14]_reg/Q to cfg_lead_ticks[0]_reg/SCD; 284 of 40137 endpoints miss
   fail hold/shift/slow_1p08V_125C: -3.1471 ns, u_fifo.drop_toggle_reg/Q to u_fifo.u_drop_sync.first_stage_reg/D; 152 of 40162 endpoints miss
   fail output_hold/shift/slow_1p08V_125C: -0.45486 ns, _505349_/Q to s_axi_rdata[21]; 41 of 82 endpoints miss
   fail port_skew/shift/slow_1p08V_125C/scan_clk: 2.9874 ns (at most 1.2), u_adc.have_older_reg/CLK at 1.613, mean 4.6
   fail slew/func/slow_1p08V_125C: 14 pins over; worst u_taps2.u_macro/A_ADDR[0] 0.8132 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_taps2.u_macro/A_DOUT[18] 105.3 fF (at most 64)
   fail port_buffers: 105 ports meet logic with no buffer or pad between
   fail nets: 57 nets break an antenna rule (worst 246.08 at u_coef0.u_macro/A_DIN[14])

Causes by class:

- Setup: the flow's final timing, on its own extraction at nominal RC,
  read -0.126 ns; sign-off's slow corner takes the maximum RC (1.12 times
  the capacitance) and reads -0.461 ns. The worst paths are the register
  read mux into the AXI response and the NCO's sine select.
- Hold in func: the flow repairs hold after global route, on estimated
  wires; the extracted wires leave 54 to 284 endpoints short, mostly AXI
  write data and scan inputs.
- Hold in shift: every flop runs on scan_clk, so a path from a clk_adc flop
  (1.2 ns of tree) to a clk_core flop (4.3 ns) misses hold by the
  difference. The flow's SDC holds scan_mode at 0, so its repair never sees
  these paths.
- Electrical: taps2's pins face open rows, so the channel step left its
  DOUT flops and address drivers to the placer; no step buffers the ports.
- Antenna: diodes went in at global route; the detailed router's detours
  were not checked again.
- Crossings: an RTL structure of the frozen RTL (brx_reset_sync).
- Clocks: scan_clk's port skew follows from the same tree difference as
  the shift hold.

Own checks on R10's final database: scan_shift passes (8 chains of 2,454
to 2,456 flops, 4,928 shift cycles), reset_x passes, utilization 56.4%
(reported), power_ratio 12.3% (27.6 mW idle, limit 15%), and the clock
report misses 13 of its targets:

.. code-block:: text

   trunk latency to u_cg_bank                     1.244 ns  limit  1.10  MISSED
   trunk latency to u_cg_mem                      1.470 ns  limit  1.10  MISSED
   gate latency matching                          0.244 ns  limit  0.20  MISSED
   insertion, mem                                 5.073 ns  limit  2.70  MISSED
   skew, bank                                     0.713 ns  limit  0.60  MISSED
   skew, all clk_core sinks                       1.389 ns  limit  0.60  MISSED
   clk_axi against clk_core, mean arrivals        0.858 ns  limit  0.30  MISSED
   insertion, clk_adc                             1.203 ns  limit  1.50  met

runs/r10/ holds excerpts of R10's reports: the worst setup and hold paths
(worst_paths.txt, from sign-off's timing check), the own clock report as
scripts/clock_report.tcl wrote it (clock.rpt), the global route's layer
usage and channel buffers (global_route.txt), and power and IR drop
(power.txt). runs/routed_r10.png is the final layout, runs/placed_r10.png
the placement.
