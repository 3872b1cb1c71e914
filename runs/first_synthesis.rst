=======================================
First synthesis and placement, full RTL
=======================================

This was the first run of the flow on the complete RTL, with every unit in
and ``CHANNELS`` at 4 (``make place``), and a second synthesis at 5
(``make synth CHANNELS=5``). The front end's RTL was still changing, and
the counts below come from RTL that was not committed, so they are
indicative only.

Size
====

Cells are counted after ABC and before any repair, without buffers, tie
cells and the nine SRAMs.

.. list-table::
   :header-rows: 1

   * - CHANNELS
     - Cells
     - Flops
   * - 4
     - 106,252
     - 17,271
   * - 5
     - 115,599
     - 19,554

Each channel costs about 9,300 cells and 2,300 flops. Four channels come to
three and a half times the 31,000 cells of the plan, and the flops are well
above its 8,000 to 11,000. Flop names in the netlist put most of them in the
front end (6,800) and the equalizer (3,300), then the FFT (1,600). At 106,000
cells the netlist is also above one and a half times the 62,000 of the size
limit, so sign-off's size check will fail until the RTL shrinks or the
planned size is corrected. We did not pad or cut anything.

Outline
=======

After the scan swap and one tie cell for each tied pin, the cells take
2,282,793 um2 and the SRAMs 765,586 um2. At 52% that asks for 5,862,000 um2
of core, which at 1.3 to 1 is 2760.00 by 2124.36 um once the width is
rounded to the site and the height to the row. The die adds about 11.5 um a
side for the pins (2783.16 by 2147.04 um). The plan's 1960 by 1510 um came
from 0.8 mm2 of cells, and the real cells need 2.3 mm2.

Placement
=========

Global placement, the scan chains (eight of 2,158 or 2,159 flops, seven
lockup latches), repair_design, detailed placement, setup repair of the
worst paths and a second detailed placement took 22 minutes from synthesis
on 4 to 8 threads. Utilization after repair is 54.1% of the core.

.. list-table::
   :header-rows: 1

   * - Slow corner, ideal clocks
     - WNS (ns)
     - TNS (ns)
   * - repair_design only (the run before, on slightly older RTL)
     - -9.017
     - -17,858
   * - with setup repair of the worst paths
     - -3.111
     - -8,282

repair_design builds its fanout trees from sg13g2_buf_1, and one such tree
on a select or reset net cost up to 5.7 ns. Setup repair sizes those up, so
the second row shows what the logic itself needs. The worst path of each
unit after repair:

.. list-table::
   :header-rows: 1

   * - Unit
     - WNS (ns)
     - Failing endpoints
     - Worst path
   * - u_bank
     - -3.111
     - 152
     - odd_sample to odd_product (sample times coefficient)
   * - u_fft
     - -2.942
     - 588
     - u_split.common_high to u_split.high_re
   * - u_binsel
     - -2.917
     - 5
     - hold_full to pending and sel_first
   * - u_sched
     - -2.886
     - 252
     - check_index to check_target
   * - u_csr
     - -2.818
     - 839
     - cacc_addr to snap_data
   * - u_eq
     - -2.812
     - 2,096
     - g_multiplier[0].u_cmul.difference_b
   * - u_fe
     - -2.774
     - 2,016
     - u_context.event_new to u_context.prbs
   * - u_pack
     - -2.196
     - 76
     - dec_first to staged_word
   * - u_axi, u_fifo
     - -2.154
     - 15
     - u_rsync_core.synced_reset fanout

The target after placement is -0.365 ns, so every unit above needs another
pipeline stage or a shorter select on its worst path. The synchronous
reset from u_rsync_core reaches about 17,000 flops, and its tree alone
fails in several units.

Power grid
==========

A Metal5 strap that lies over a rail where the rail's via stack to
TopMetal1 stands left that rail unconnected, and pdngen then reported
channels everywhere or ran for more than half an hour. The straps now run
midway between two rails, 14 rows apart, and the grid builds in 15 s with
both nets whole.

Not checked
===========

Hold, clock tree, routing and congestion were not run. Fourteen slew
violations remain after repair, on the tap and coefficient SRAMs' A_BM pins
(0.6 ns limit) and on one scan-out gate input.
