=====================================
Planned clock tree, tree stage alone
=====================================

R11's tree took 4.3 to 5.1 ns from the clk_core pin to its sinks against
2.7 ns. Its worst path (runs/r11/worst_paths.txt) showed why: a weak root
mux driving 100 fF, a trunk of 0.7 ns, 13 balance stages on the ungated
branch waiting for the gated regions, and each regional tree built by the
tree builder's binary branching, eight levels of sg13g2_buf_8 at a fanout
of 2. We replaced it with a tree that our own scripts plan and build
(flow/trunk.tcl, flow/clock_tree.tcl), described in the plan's "Clock tree"
section, and tried each version on R10's placed database with the tree
stage alone (``flow/cts.tcl`` and ``flow/shift_hold.tcl``). The figures are
the timer's at the slow corner with maximum RC on placement estimates, read
from the tree report (``cts/tree.rpt``) and, for C2, from ``make
clock_report`` with ``CLOCK_PARASITICS=placement``.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - clk_core insertion, balanced (ns)
     - Skew over all (ns)
   * - C1
     - Root buffer, stem to a hub at the mean place of all sinks, gates and
       ungated tap in one row there, four levels below each tap
     - 2.48 to 3.74
     - 1.26
   * - C2
     - Same number of repeaters (400 um) on every first-level branch, clock
       nets on Metal4 and Metal5, clk_axi's root buffer ahead of its stem
     - 2.37 to 3.15
     - 0.78
   * - C3
     - Cuts into the widest gap within a tenth of the count
     - bank 2.45 to 3.13 before trimming
     -
   * - C4
     - Far sinks (over 150 um from their leaf) on leaves of their own, no
       stem repeater
     - 2.46 to 2.86
     - 0.41
   * - C5
     - Stem repeater back, first-level repeaters every 600 um (three)
     - 2.33 to 2.75
     - 0.42
   * - C6
     - SRAM clock pins on leaves of their own
     - 2.33 to 2.75
     - 0.42
   * - C7
     - Buffers at the median of their sinks, leaves re-hung on the nearest
       last-level buffer
     - 2.33 to 2.80
     - 0.47
   * - C8
     - On R12's placed database: a channel's sinks planned from outside its
       mouth, leaves at the real mean of their sinks, no channel buffers on
       clock nets at global route
     - 2.21 to 2.74
     - 0.53

C1's first level was the fault. A tap drove five or six buffers up to 1.2
mm away on one net, and its far branch took 1.43 ns (``u_cg_bank_tap`` out
at 1.31 ns, ``u_ctree_bank_0`` at 2.74 ns). clk_axi came out 2 ns late,
because ``insert_buffer`` ignores ``-net`` on a net with one load and had put
the root buffer behind the tap, so the tree started back at the south edge.

C2's trunk reached every gate at 0.897 ns (target 1.1 ns) with the gates
0.000 ns apart, clk_axi came within 0.071 ns of clk_core at the registers
(0.3 ns), and clk_adc took 1.42 to 1.46 ns (1.5 ns). The bank's latest sink
was 3.15 ns. One leaf joined ``u_bank.frame_time[0]`` at (2213, 1427) to six
FFT flops at (1010, 970), a net of 354 fF whose slew at the far pin was
0.67 ns. In shift, four sg13g2_buf_4 stages on the clk_adc mux's scan leg
brought clk_adc's mean to 3.14 ns against clk_core's 3.07 ns, and hold in
shift after repair was +0.026 ns.

From C4 on, no leaf net spans more than 150 um. The bank's latest sinks in
C6 are a cluster of FFT frame-time registers near (2210, 1300), about a
millimetre east of the rest of the bank region, at 2.75 ns. The tree reaches
them by second- and third-level buffers placed at the mean of groups that
hold both that cluster and sinks near x = 1100. C7 placed buffers at the
median instead and re-hung far leaves, which made that cluster later (2.80
ns), so it was taken out again.

The flow goes on with C6's tree. On placement estimates it meets the trunk,
gate matching, skew, clk_axi and clk_adc targets, and its latest sinks are
0.05 ns over the 2.7 ns insertion target. The routed design's clock report
decides.

R12, routed with C6's tree, missed insertion and skew at the SRAM channels
(bank 3.45 ns, mem 3.40 ns, skew 1.46 ns; runs/routed_r12.rst): the channel
split at global route had put up to five sg13g2_buf_8 on the tree's nets at
the channel mouths. C8 plans each tree on points where a channel's sinks
stand just outside the stack (flow/clock_tree.tcl), so that the levels above
the leaves come out beside the stack and each leaf, placed at the real mean
of its sinks, sits in its channel. The channel split now leaves clock nets
to the router. On R12's placement (a trial of the tree stage and global
route of the flow at commit 8633f03), the tree report reads 2.21 to 2.74 ns
balanced (bank 2.40 to 2.74, eq 2.21 to 2.50); seven clock nets of the bank
tree still join a channel leaf to a leaf in the stack's shadow and were left
to the router; global route had no overflow, and setup after its repair was
-0.405 ns on 80 endpoints, all in the front end (Farrow ``mu`` to ``sixth``,
NCO ``trig_a`` to ``product_a``), against R12's -0.516 ns at the same stage.
R13 routes C8's tree.
