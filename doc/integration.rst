=====================================
Muchalat-BRX slice: integration notes
=====================================

``brx_slice`` is a hard block on IHP SG13G2, and the burst receiver chip
carries four of them, one for each return port. Each block takes its
converter on the west edge, its MAC on the east edge, AXI4-Lite and scan on
the north edge, and its clocks and resets in the middle of the south edge.
These notes give what chip integration must provide and accept. The port
behaviour is in the interface specification and the design in the plan.

The figures below come from run R21, release 1.2's layout
(runs/release_1_2.rst, "Layout run R21"): ``make signoff
SIGNOFF_FLAGS=--record`` at commit 63d4ae9, which signed the layout off, and
``make views`` on its final database. R21 took run R20's database, which R20
had laid out from an empty build folder, through the DRV, mend and final
stages; a release run from a clean checkout has not been made for release
1.2. Against release 1.0 (run R15), every view changes: the netlist, DEF,
GDS and SPEF (placed and routed anew, with an antenna diode beside each pin
at an SRAM's edge), the Liberty models' arcs and the port budgets, and the
LEF abstract's obstructions. The ports, the outline, the core and the pin
plan stay as they are (the floorplan stage and its pin placement did not
change), and the 31 unread input pins carry metal stubs inside the die
(design review, RV14). The clk_axi tree is balanced against clk_core at the
crossing registers ("Clocks").

The die is 2850.36 by
2196.18 um, a core of 2827.20 by 2173.50 um with a margin of 11.34 to 11.64
um on each side.

Pins
====

Signal pins sit on the die edge, on Metal3 on the west and east edges and on
Metal4 on the north and south edges. Each is 0.2 um wide and 0.6 um deep and
lies on a routing track of its layer (0.42 um pitch on Metal3, 0.48 um on
Metal4). The floorplan script spreads each interface's pins evenly over its
stretch of edge in name order, with bus bits in ascending order, so every bus
keeps its bit order. A stretch runs from south to north on the west and east
edges and from west to east on the north and south edges.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Pins
     - Stretch (um)
     - Pitch (um)
   * - Converter
     - west
     - Metal3
     - 14
     - y 1143.66 to 2110.50, above the bank's SRAM stack
     - 74.34 to 74.76
   * - MAC
     - east
     - Metal3
     - 133
     - y 23.52 to 1618.26, below the tap SRAMs
     - 11.76 to 12.18
   * - AXI4-Lite and scan
     - north
     - Metal4
     - 120 and 18
     - x 25.92 to 2029.44, west of the tap SRAMs
     - 14.40 to 14.88
   * - Clocks and resets
     - south
     - Metal4
     - 6
     - x 1382.40 to 1467.84, within 43 um of the middle of the core
     - 16.80 to 17.28

Every pin, with its order on the edge and its position, is in the pin table
below, which scripts/pin_table.tcl writes from the final database.

Port timing
-----------

Each interface was closed against the budgets of the mode constraints in
constraints/, which the hand-off SDC carries as written. The converter's
delays count from the clk_adc pin, because the converter launches its data
from that edge. The other budgets count from the mean arrival of their clock
at our registers, so the block's insertion delay cancels on those edges and
the neighbour's clock must be balanced to that mean. Every input is taken as
driven by sg13g2_buf_4 and every output as loading 10 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Mode
     - Clock
     - Counted from
     - Inputs (ns after the edge)
     - Outputs (ns before the next edge)
   * - Converter (adc_data, adc_valid)
     - func
     - clk_adc
     - the clk_adc pin
     - change 1.0 to 4.4
     -
   * - MAC (mac_*)
     - func
     - clk_core
     - mean arrival at our registers
     - 0 to 2.9
     - 3.6, held 0 after the edge
   * - AXI4-Lite (s_axi_*)
     - func
     - clk_axi
     - mean arrival at our registers
     - 0 to 6.6
     - 6.6, held 0 after the edge
   * - Every port but the clocks
     - shift
     - scan_clk
     - mean arrival at our registers
     - 0 to 6.6
     - 6.6, held 0 after the edge
   * - Resets (rst_*_n)
     - func
     - their own domain's clock
     - the pin
     - asynchronous, wire to the first synchronizer stage within 7.299
     -

scan_in, scan_en, scan_mode and scan_clk are held at 0 in func, and scan_out
is then held at 0 inside the block, so the scan pins are timed in shift only.

On R21 the mean arrivals behind these budgets are as follows (make views,
the budget reports in build/views). Each SDC names the register nearest the
mean at every corner as its reference pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - clk_core
     - 2.044
     - 1.320
     - 0.911
   * - clk_axi
     - 2.140
     - 1.366
     - 0.944
   * - scan_clk (shift)
     - 2.472
     - 1.533
     - 1.019

Abutment
--------

The MAC abuts the east edge and the converter the west edge, and their pins
meet ours at the shared edge. For that to hold, the neighbour's pins and
shapes must follow these rules.

- Each of its pins lies on Metal3 on the track of our pin (the y of the pin
  table), is 0.2 um wide and reaches the shared edge, so that the two shapes
  join. On our side the MAC pins are 28 or 29 Metal3 tracks apart (11.76 to
  12.18 um) and the converter pins 177 or 178 (74.34 to 74.76 um).
- Our abstract blocks Metal1 to Metal5 over the whole block, right up to the
  edge, because our routing may use the band between the core and the edge.
  The neighbour keeps every shape on those layers other than its pins at
  least the layer's minimum spacing from the shared edge (0.18 um on Metal1,
  0.21 um on Metal2 to Metal5, more for wide wires as the kit's rules state).
- The pins of the 31 unread inputs carry metal stubs of the pin's own
  layer that reach inward from the edge on the pin's track, so those pins
  meet the layer's minimum area (pin table, "pin stubs").
- No pin of the neighbour meets our edge outside our stretch. On the east
  edge the tap SRAMs lie above y = 1618.26 um, and on the west edge the bank's
  SRAM stack lies below y = 1143.66 um.
- Our cells and SRAMs keep 11.52 um from the west edge and 11.64 um from the
  east edge, the Metal5 supply straps 15.78 and 16.22 um, and the TopMetal1
  stripes 25.02 and 32.34 um. Our grid is fed only from the chip's
  TopMetal2, so it does not join the neighbour's at the edge.

Acceptance
----------

The pin placement in the table below is offered to the MAC owner and to the
chip-top owner for acceptance. Neither has accepted it yet, so acceptance is
open, and the block is not done until both have. A change that either asks
for is made in flow/floorplan.tcl, and the table is then written again from
the new final database.

Pin table
---------

.. include:: pin_table.rst

Supplies
========

The block has one supply, VDD and VSS. Its supply pins are vertical
TopMetal1 stripes over the whole height of the core, 47 of each net, 3.0 um
wide, VDD and VSS alternating with 60 um between stripes of one net. The
first VDD stripe is centred 15 um east of the west edge of the core
(x = 26.52 um) and the first VSS stripe 30 um further east, as the pin table
lists. Below them the block has Metal5 straps (1.6 um every 50.4 um), Metal1
rails along the rows, and a Metal5 grid over each SRAM that joins its Metal4
supply pins. Nothing of the block is on TopMetal2.

The chip feeds the block with TopMetal2 straps, which run horizontally and
cross the block's TopMetal1 stripes. Every TopMetal1 stripe must be crossed
by a strap of its own net, with TopVia2 at the crossing, at most 300 um apart
along the stripe, and with one strap of each net within 150 um of the north
and the south edge of the core.

Static IR drop is held to 3% per rail inside the block. Our sign-off feeds
each net over its TopMetal1 pins, so that 3% runs from TopMetal1 down to the
cells. The drop along TopMetal1 between the chip's crossings adds to it and
counts in the chip's share, like the drop in the chip's own grid. We expect
it to be small. R21 draws 255.6 mW at full load at the typical corner (the
sign-off power check), about 213 mA per net, so each of the 47 stripes of a
net carries about 4.5 mA, or 2.1 uA per um of its 2174 um. Over 7 mohm per um
of stripe the drop between crossings 300 um apart is then about 0.16 mV, and
about 9 mV if the stripes were fed only at their two ends. A stripe fed from
one end only would drop about 34 mV, 2.9% of 1.2 V, which is why the
crossings must cover the whole height. Inside the block sign-off's ir check
gave 0.183% on VDD and 0.080% on VSS on R21.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Relation
   * - clk_core
     - 137 MHz (7.299 ns)
     - chip PLL
     - core clock of the block
   * - clk_axi
     - 68.5 MHz (14.598 ns)
     - same PLL
     - half of clk_core, rising edges on clk_core rising edges
   * - clk_adc
     - 102.4 MHz (9.765 ns)
     - forwarded by the converter with its data
     - asynchronous to both
   * - scan_clk
     - 25 MHz (40 ns)
     - tester
     - used only while scan_mode is high

clk_core and clk_axi are timed together, and the paths between them are
checked as single-cycle paths at 7.299 ns with 0.22 ns of uncertainty. The
constraints take both as arriving at our pins with no skew between them, so
any skew that the chip leaves between the two pins is taken from those
paths. Inside the block the target is 0.3 ns between the clock arrivals at
the two registers of every crossing pair. Such a pair is a register together
with a register on the other clock that feeds its D input through logic
alone. The clock report below gives the worst pair at the slow corner.
clk_adc crosses into clk_core only through the sample FIFO's Gray pointers
and the reset and flush synchronizers.

The chip must route clk_adc with adc_data and adc_valid so that the data
still changes 1.0 to 4.4 ns after the clock's rising edge at our pins. Inside
the block the targets are up to 1.5 ns of insertion and 0.5 ns of skew for
clk_adc, and 2.7 ns of insertion and 0.6 ns of skew for clk_core at every
flop and SRAM clock pin.

The clock report below is ``make clock_report`` on the final database of
run R21, run by ``make signoff``, and ``make handoff_tables`` writes
it into these notes. Latencies are rise arrivals from the clock pin at the
slow corner with extracted wires and maximum RC. The timing models carry the
insertion at each clock pin, and the port budgets count from the mean
arrival at our registers.

.. include:: clock_report.rst

clk_core and clk_adc must both run whenever the slice works. clk_adc may
stop only while STATUS reads 0 and no reset is in progress, and must run
again from ``lead_ticks`` before the next grant's start. A core reset
clears the FIFO's write side through a synchronizer on clk_adc, and a clk_adc
reset reaches the core through one on clk_core, so a reset of either domain
is complete only with both clocks running.

Power
=====

``make power_ratio`` takes the standard-cell power at the typical corner
(1.2 V, 25 C) on the extracted wires, and the table below is from its run on
the final database of run R21, written into these notes by ``make
handoff_tables``. The testbench's workload run gives two windows, full load
with all four channels busy and the idle stretch with no grants, and the
netlist's activity in each is annotated on every driver pin. When idle the
regional gates stop bank, fe, eq and mem, so nearly all of the idle power is
in the trunk and the ungated part: the scheduler, the control registers, ADC
capture and the clk_axi and clk_adc trees.

Each cell counts in one region. A walk down each clock from its pin finds the
clock tree cells and the registers below each gate. The trunk is clk_core
from its pin to the five taps, with the four gates. Every other cell counts
in the region that drives most of its inputs, so the logic between two bank
registers is bank's. The ratio takes the timer's total for the design less
the SRAMs, which it gives to four digits, so the rows of the table can add up
to slightly more.

.. include:: power_report.rst

Almost all of the idle power is in the clock pins of the ungated registers
(on clk_core, clk_adc and clk_axi) and in the trees that feed them.

Resets
======

``rst_core_n``, ``rst_axi_n`` and ``rst_adc_n`` are asynchronous and active
low. Each passes a two-flop synchronizer in its own domain and is then
applied through the flops' data inputs. A reset may be asserted at any time
and in any order with the others, and each must stay low for at least four
cycles of its own domain's clock with that clock running. The control state
is undefined until each reset has been applied once with its clock running.
What each reset does at the ports is in the interface specification.

Scan
====

scan_in[7:0], scan_out[7:0], scan_en and scan_mode are on the north edge.
Two modes are defined and timed.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk_core, clk_axi and clk_adc, scan_out held at 0
   * - shift
     - 1
     - 1
     - scan_clk at every clock root and every regional gate open

In shift mode the reset synchronizers are bypassed, so the reset pins drive
the flops directly and the tester must hold them high. Eight chains run from
scan_in[i] to scan_out[i]. They are stitched after placement, balanced
within 10%, and change clock domain only through a lockup latch, and no chain
ends on a synchronizer's first stage, nor does a domain's part of a chain
ahead of its lockup latch. On R21 the chains hold 2,519 to 2,521 flops
each, so a full load takes about 101 us at 25 MHz. The nine SRAMs have no
test access, because their BIST pins are tied inactive inside the block.

Hand-off views
==============

``make views`` writes the views of the final database into build/views,
which is never committed, and reads each one back. The target fails when a
view is missing or empty or a read-back fails. ``make views_check`` repeats
the read-backs alone, and ``make check_views_bad`` shows that they fail on a
broken SPEF, abstract, SDC and timing model. On R21's final database ``make
views`` wrote every view, and the file checks and the abstract, func and
shift read-backs passed.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Written by
     - Read back by
   * - Layout
     - brx_slice.gds
     - the final stage's stream, copied
     - KLayout: one top cell, brx_slice, with the abstract's outline
   * - Abstract
     - brx_slice.lef
     - write_abstract_lef -bloat_occupied_layers
     - read_lef beside the kit's LEF: 291 signal pins on Metal3 and Metal4,
       VDD and VSS on TopMetal1 alone, blockages on Metal1 to Metal5
   * - Timing models, func
     - brx_slice_slow_1p08V_125C.lib, brx_slice_typ_1p20V_25C.lib,
       brx_slice_fast_1p32V_m40C.lib
     - write_timing_model on the extracted design, each corner in a session
       with that corner alone, the inputs' driving cell taken off
     - read_liberty: the abstract's pins, supply pins, the corner's voltage
       and the clock insertion at clk_core, clk_axi and clk_adc, which must
       fall from slow to fast
   * - Netlist
     - brx_slice.v
     - write_verilog
     - read_verilog and link_design with the kit's libraries, no warning
   * - Netlist with supply pins
     - brx_slice_pg.v
     - write_verilog -include_pwr_gnd
     - compared with brx_slice.v, which it must equal but for every
       instance tied to VDD and VSS
   * - Parasitics
     - brx_slice_rc_max.spef, brx_slice_rc_typ.spef, brx_slice_rc_min.spef
     - extract_parasitics with the flow's rules, then adjust_rc
     - read_spef on the netlist at its corner, every net with a load
       annotated, capacitance 1.12 and 0.88 times the typical
   * - Constraints
     - brx_slice_func.sdc, brx_slice_shift.sdc
     - read_sdc of the mode's constraints on the extracted design, then
       write_sdc
     - read_sdc on the netlist with no warning, check_setup clean, and the
       worst setup and hold slack at each corner within 1.5 ps of the
       database's
   * - Port budgets
     - brx_slice_func_budgets.rpt, brx_slice_shift_budgets.rpt
     - the written delays of each port and the mean clock arrivals
     -

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - Parasitics
   * - slow
     - sg13g2_stdcell_slow_1p08V_125C
     - slow_1p08V_125C
     - max RC, capacitance times 1.12
   * - typical
     - sg13g2_stdcell_typ_1p20V_25C
     - typ_1p20V_25C
     - the rules' nominal
   * - fast
     - sg13g2_stdcell_fast_1p32V_m40C
     - fast_1p32V_m55C
     - min RC, capacitance times 0.88

The kit has all three SRAM libraries, but its fast one is characterized at
-55 C rather than the cells' -40 C, so the fast model mixes the two. The
RC corners scale the capacitance of one extraction as the sign-off timing
does.

The mode sessions of ``make views`` on R21 timed the final database with
the mode constraints and the three SPEFs as below (build/views/log). Read
back on the netlist, the SPEF and the written SDC, every loaded net was
annotated and each mode timed exactly as the database did, to the 0.1 ps
that the logs give.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup slack (ns)
     - Worst hold slack (ns)
   * - func
     - slow
     - 0.107
     - 0.103
   * - func
     - typical
     - 2.067
     - 0.061
   * - func
     - fast
     - 2.717
     - 0.019
   * - shift
     - slow
     - 18.306
     - 0.103
   * - shift
     - typical
     - 18.862
     - 0.061
   * - shift
     - fast
     - 19.232
     - 0.019

With each model written in a session of its own, clk_core's insertion in
R21's models is 1.92 to 2.25 ns (slow), 1.23 to 1.46 ns (typical) and 0.84
to 1.02 ns (fast). Written with the three corners loaded together, as R11's
were, the fast model carried the slow corner's clock-to-output (4.80 ns
where its own corner gives 1.82 ns), which would have hidden hold misses at
the chip's top.

Note the following when the views are used at the chip level.

- The models carry the 5% early and late derates with which the block was
  closed, so the chip must not derate the arcs of a brx_slice instance again.
- The models cover func only. Scan shift is timed on the netlist with the
  SPEF and brx_slice_shift.sdc.
- write_sdc drops the comments, so the reason for each exception is found in
  constraints/ and not in the written SDC.
- The abstract has no blockage on TopMetal1, where the chip's TopVia2 land
  on our supply pins. The writer blocked the layer whole, so
  flow/handoff_views.tcl takes that blockage out after checking that every
  TopMetal1 shape of the block lies inside a supply pin. The chip must still
  keep its own TopMetal1 off the block.
- The writer of the models takes the nominal voltage and temperature of the
  first library read, so flow/handoff_timing.tcl sets them from each
  corner's cell library, and makes VDD and VSS supply pins instead of the
  plain inputs that it gives them.

What the MAC owner accepts
==========================

- The east-edge pins of the pin table, with the abutment rules above.
- The budgets of 2.9 ns on inputs and 3.6 ns on outputs, counted from the
  mean clock arrival at our registers (2.044 ns after the clk_core pin at
  the slow corner on R21). The MAC's clock must be balanced with ours for
  those budgets to hold.
- The grant and decision formats and handshakes of the interface
  specification, with grants in start-time order, no overlap on one channel,
  five symbols of guard, and a start less than 838,860 ticks from the
  timestamp. A grant that is late or invalid is dropped with no decision
  words and shows only in the counters.
- mac_ts_tick high for one cycle at each 10.24 MHz count, with mac_ts_value
  already advanced, and the timestamp running through every reset of the
  slice.
- A decision buffer of 16 words. Holding mac_dec_ready low longer than the
  buffer lasts drops data words, as the interface specification states, and a
  core reset loses the words not yet sent.
- In the reference model no burst of QPSK, 16QAM or 64QAM fails at levels
  from -3 to +3 dB of nominal (624 bursts each, the plan's known limits).
  The RTL has been run at the nominal level only, so burst levels away from
  nominal rest on the model alone.

What the chip-top owner accepts
===============================

- Pins on all four edges as the pin table gives them, with the clocks and
  resets within 43 um of the middle of the core on the south edge.
- The hand-off views above, with the notes on their use.
- No chip routing over the block below TopMetal2. The block uses Metal1 to
  Metal5 for signals and TopMetal1 for its supply.
- TopMetal2 supply straps that cross every TopMetal1 stripe at most 300 um
  apart, and an IR budget in which the chip's share covers the drop down to
  our TopMetal1 crossings.
- clk_axi from the same PLL as clk_core, phase aligned at our pins, clk_adc
  routed with the converter's data, and both clk_core and clk_adc running
  whenever the slice works.
- Reset pulses of at least four cycles of the domain's clock, with the clock
  running.
- Eight scan chains in the shift mode above, with no test access to the
  SRAMs.

Neither list has been accepted yet. Both are open until the MAC and
chip-top owners accept the pin placement and the terms above.
