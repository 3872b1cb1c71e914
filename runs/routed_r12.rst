=======================================================
R12: changed RTL, planned clock tree, sign-off RC
=======================================================

R12 took the RTL changed for R11's sign-off misses (reset copies behind one
second stage, AND-OR register read, full-turn NCO table, four-deep burst
queue, and the staged start count without its constant fraction) through
the flow with the planned clock tree, the shift-mode balance, wire
capacitance scaled as sign-off scales it, port buffers and taps2's cells at
its pins. It ran as ``make final ECO_REPAIR=0`` (commit dbc2426 from global
route onwards, and before that ce1ea89, whose flow inputs are the same). With
ECO_REPAIR at 0 the ECO stage passed the routed database on unchanged.
Sign-off then ran in six groups side by side on the final database. R12 is
therefore not a ``make signoff`` run from a clean checkout.

Two starts of global route stopped with ``RSZ-3006`` (repair could not
buffer a net whose load was a kept channel buffer). Setup repair now works
on every failing endpoint, which reached such a net, and repair_design did
too on this netlist. The channel buffers are released before repair_design,
and setup repair at global route runs without unbuffering, which keeps them.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (slow corner, maximum RC, 5% derates)
   * - Synthesis
     - 130,784 cells, 19,993 flops (buffers, ties and SRAMs aside)
   * - Floorplan
     - fixed outline, die 2850.36 x 2196.18 um, 52.9% at floorplan
   * - Placement
     - WNS -0.266 ns, TNS -4.2 ns (34 endpoints, front end), 55.3%; 278
       ports buffered or without a cell, none meeting logic unbuffered
   * - Tree
     - WNS +0.010 ns after repair; clock report on placement estimates: 0
       of 13 targets missed (runs/r12/clock_tree_stage.rpt); in shift
       three stages on the clk_adc scan leg, means 3.06 ns (clk_adc), 2.94
       ns (clk_axi), 3.02 ns (clk_core), hold +0.028 ns
   * - Global route
     - no overflow, Metal2 and Metal3 42% used, Metal4 10% and Metal5 9%
       (runs/r12/congestion.txt); before repair WNS -1.016 ns on 409
       endpoints, after -0.516 ns on 107 (NCO multiplier, a register
       counter in u_csr, the equalizer's multipliers, the FFT split); 129
       hold buffers, 322 diodes
   * - Detailed route
     - 58,875, 21,214, 19,746, 425, 2 and 0 violations in six rounds (R10:
       58,673 to 0 in six), 42 minutes at 12 threads beside CI
   * - Final, the flow's extraction
     - WNS -0.774 ns, TNS -4.5 ns on 18 endpoints; 46 nets over the
       antenna ratio (no ECO, so no antenna repair after the route)

The paths that fail after detailed route start at tap_rsp_taps and
tap_rsp_valid, the tap store's response flops in the tap SRAMs' channel,
and end at the register read into cresp_rdata (-0.774 ns) and the tap loads
in u_eq (-0.471 ns). Their launch clock arrives about 1.3 ns later than the
capturing registers' (3.40 ns against about 2.1 ns), for the reason that
the clock section below gives, and that lateness is more than the whole
miss. The ECO stage, left out of R12, would also buffer their long wires.

The final stage's electrical report lists 5 slew and 3 fanout misses (a
nand at 2.72 ns against 2.51, taps0's DIN at 0.73 ns against 0.60, a
placement buffer driving 11 pins), which the ECO stage's repair_design
would take too.

Clock tree, routed
==================

``make clock_report`` on the final database (extracted, slow corner,
maximum RC; runs/r12/clock.rpt) measured the trunk at 0.680 ns to every
gate (target 1.1 ns) with the gates 0.001 ns apart (0.2 ns), clk_axi 0.128
ns from clk_core at the registers (0.3 ns) and clk_adc at 1.00 to 1.02 ns
with 0.022 ns of skew (1.5 and 0.5 ns). The fe, eq and ungated trees meet
insertion and skew (2.26, 2.27 and 2.40 ns at most, skew 0.13 to 0.31 ns).
Routed wires came out faster than the estimates: the region means are 2.13
to 2.24 ns against 2.38 to 2.50 ns at the tree stage.

Five targets are missed: insertion and skew in bank (2.11 to 3.45 ns) and
mem (2.03 to 3.40 ns), and the skew over all clk_core sinks (1.46 ns). The
late sinks are all in the channels between the stacked SRAMs, the bank's in
the south-west corner and the tap store's in the north-east, as the final
layout shows (runs/routed_r12.png). They are the coefficient pair's DOUT
flops (coef_rdata) near (25 to 137, 469) and the tap SRAMs' response flops
(tap_rsp_taps) near (2700 to 2820, 1830). Sign-off's worst setup path
(runs/r12/worst_setup.txt) shows why. Its launch clock reaches
``tap_rsp_taps[118]`` at 3.40 ns through the planned tree and five
``chan_buf`` sg13g2_buf_8 cells, which the channel split at global route
(flow/channel_split.tcl) put at the channel mouths on the tree's nets as on
any net that leaves a channel:

::

  0.2094 ^ u_cmux_core.u_mux/X (sg13g2_mux2_2)
  0.8879 ^ u_cg_mem.u_gate/GCLK (sg13g2_slgcp_1)
  1.0554 ^ u_cg_mem_tap63609/X (sg13g2_buf_16)
  1.5304 ^ u_ctree_mem_2_r3/X (sg13g2_buf_16)
  1.7854 ^ chan_buf_5464211/X (sg13g2_buf_8)
  1.9596 ^ u_ctree_mem_2/X (sg13g2_buf_16)
  2.1869 ^ chan_buf_5364210/X (sg13g2_buf_8)
  2.4233 ^ chan_buf_5264209/X (sg13g2_buf_8)
  2.6069 ^ u_ctree_mem_2_2/X (sg13g2_buf_16)
  2.7516 ^ u_ctree_mem_2_2_2/X (sg13g2_buf_16)
  2.9796 ^ chan_buf_4764204/X (sg13g2_buf_8)
  3.1670 ^ chan_buf_4664203/X (sg13g2_buf_8)
  3.3978 ^ u_ctree_mem_2_2_2_0/X (sg13g2_buf_8)
  3.4001 ^ tap_rsp_taps[118]_reg/CLK (sg13g2_sdfrbpq_1)

The five channel buffers add about 1.2 ns, which is the whole excess. The
next run leaves the planned tree's nets out of the channel split, and the
tree then needs to reach into the channels itself.

Sign-off
========

Sign-off ran in six groups side by side on the final database, each with
``--only GROUP --record`` and its own ``--out``, and once more with
``--only bench,goals``. The goals group alone has no layout figure, so it
could not judge ``die_area_um2`` (2850.36 x 2196.18 um is 6,259,913 um2
against at most 6,260,000); that needs the whole run.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - function
     - design, bench (12 of 12), coverage, gatesim (24 of 24) and mutants pass
   * - logic
     - size, structure and equiv pass; rtl passes 7 of 7; crossings fails on
       u_rsync_axi's first stage, which feeds the scan chain's lockup latch
       scan_lockup_2_23 besides its second stage
   * - timing
     - corners, parasitics, sdc, constrained, exceptions pass; clocks
       passes (R11's scan_clk port skew of 3.03 ns is gone, so its pending
       row is removed); slack and electrical open as listed
   * - layout
     - placement, grid, macros, power (253.4 mW at full load, typical),
       routing (no router violation) and ir (0.13% on VDD, 0.08% on VSS)
       pass; antenna open (46 nets); die area measured 6,259,904 um2
   * - decks
     - drc (3 of 3) and lvs (12 of 12) pass; its record item errors, as
       it has no figure of its own

.. list-table::
   :header-rows: 1

   * - Figure
     - R11 (ECO)
     - R12 (no ECO)
   * - Setup, func, slow, max RC
     - -0.550 ns, 30 endpoints
     - -0.774 ns, 18 endpoints
   * - Hold, func, worst corner
     - -0.002 ns, 1 endpoint
     - -0.119 ns, 78 endpoints (SRAM data pins)
   * - Hold, shift, worst corner
     - -3.176 ns, 48 endpoints
     - -0.461 ns, 42 endpoints
   * - scan_clk port skew (clocks check)
     - 3.03 ns, fails
     - passes
   * - Slew, capacitance, port buffers
     - 13, 4, 94 ports
     - 8, 1, 8 ports (scan_in)
   * - Antenna nets
     - 55
     - 46
   * - Clock insertion, skew (own report)
     - 4.29 to 5.09 ns, 1.42 ns
     - 1.99 to 3.45 ns, 1.46 ns
   * - Trunk, gate matching
     - 1.22 to 1.46 ns, 0.247 ns
     - 0.680 ns, 0.001 ns
   * - clk_axi to clk_core
     - 0.81 ns
     - 0.128 ns

The worst shift hold path (runs/r12/worst_hold_shift.txt) runs from the
clk_adc side of a FIFO pointer into the first stage of its synchronizer
(u_fifo.wr_gray_sync[1]). In shift both flops run on scan_clk, but the
launching flop's clock arrives at 1.63 ns through the clk_adc tree and the
first stage's at 2.66 ns through the bank tree, so the path misses hold by
0.461 ns.

The project's own checks on R12: scan_shift and reset_x pass, utilization
passes (52.9% at floorplan, 57.4% final), the clock report misses 5 of 13
targets as above, and the power ratio passes at 12.16% (28.2 mW idle
against 231.9 mW busy, standard cells, typical corner; runs/r12/power.txt),
of which the ungated tree and registers are 28.0 mW.

Not run: the ECO stage, and with it the antenna repair after the last
route; ``make views`` on R12 (it ran on a copy of R11).
