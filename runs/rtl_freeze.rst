==========
RTL freeze
==========

The RTL is frozen at commit 020c3d4, the RTL of run R9. From here on an RTL
change needs a reason from a report, a review or a failing test, and the
commit that makes it names that reason.

The last changes were the ones that the placed runs asked for: one pass
over the worst path of every unit (placement_closure.rst). With them, the
mapper and timing-driven placement, R9 placed at WNS -0.292 ns against the
-0.365 ns target. The first full pass (full_pass_r7.rst) asked for no RTL
change of its own; what it found is in the flow and the floorplan.

Outline
=======

The outline follows from the cells after the scan swap, one tie cell for
each tied pin, and the nine SRAMs, at 52% utilization and 1.3 wide to 1
high. From R9's floorplan (flow/floorplan.tcl, build/floorplan/outline.rpt):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells after scan swap and ties
     - 2,444,414 um2
   * - Nine SRAMs
     - 765,586 um2
   * - Core area at 52%
     - (2,444,414 + 765,586) / 0.52 = 6,173,077 um2
   * - Core width
     - sqrt(6,173,077 x 1.3) = 2832.84 um, 5902 sites of 0.48 um = 2832.96 um
   * - Core height
     - 6,173,077 / 2832.96 = 2179.0 um, 576 rows of 3.78 um = 2177.28 um
   * - Die
     - core plus 11.34 um a side: 2855.64 x 2199.96 um (6.28 mm2)
   * - Core after snapping to the site grid
     - 2832.48 x 2177.28 um, 52.1% used at the floorplan

The plan's outline of 1960 x 1510 um came from about 0.8 mm2 of cells; the
frozen RTL needs 2.44 mm2, three times as much, and 128,724 cells against the
planned 31,000 (buffers, ties and SRAMs aside). The size check's ceiling is
93,000 cells, so sign-off's size item fails on the frozen RTL; it stands in
signoff/pending.

Outline of the final netlist
============================

Run R10 synthesizes the same RTL with register arrays mapped to flops
before Yosys's memory passes, so that flops keep their RTL names for
sign-off's rtl check (routed_r10.rst). The netlist then has 127,083 cells
and 19,646 flops, and the floorplan gives a slightly smaller outline by the
same rule:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells after scan swap and ties
     - 2,432,601 um2
   * - Core area at 52%
     - (2,432,601 + 765,586) / 0.52 = 6,150,360 um2
   * - Core width
     - sqrt(6,150,360 x 1.3) = 2827.63 um, 5891 sites = 2827.68 um
   * - Core height
     - 6,150,360 / 2827.68 = 2175.1 um, 575 rows = 2173.50 um
   * - Die
     - 2850.36 x 2196.18 um (6.26 mm2)
   * - Core after snapping to the site grid
     - 2827.20 x 2173.50 um, 52.0% used at the floorplan

What the freeze covers
======================

Every file under rtl/ and design.json's list of RTL files. The testbench, the model, the
constraints and the flow may still change, and an ECO on the routed
database leaves the RTL as it is.

Checks on the frozen RTL (run R9, ``signoff run --only lock,design,bench``
and ``--only coverage,mutants`` on commit 020c3d4): bench 17 of 17 with
bench_msym_per_s 10.24, coverage 99.2% of lines and 98.4% of branches,
mutants 26 of 30 (86.7%) over all modules and 15 of 20 (75%) in control. The
unit checks of the bank, front end, equalizer and control pass.
