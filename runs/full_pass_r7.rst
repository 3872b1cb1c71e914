====================================
First full pass, trial netlist (R7)
====================================

R7 took the trial netlist (RTL of e362d39, structural ABC script) from its
placed database through the clock trunk, the regional trees, global and
detailed routing, the final database and the GDS, and then through a whole
``signoff run`` in both modes. It was run to find what the later stages do
with this design, not to close it: the placed WNS was -3.8 ns. The flow
scripts are those of commit 036039c, with the settings named below.

Clock trunk and trees
=====================

flow/trunk.tcl moves the clk_core scan mux onto the pin at mid-south and
builds a stem of sg13g2_buf_16 to a hub at the taps' centroid, with one
branch of equal depth to each regional gate and to the ungated tap. Each
gate sits at its region's sink centroid and drives one sg13g2_buf_16, from
which the tree builder grows the region's tree (``clock_tree_synthesis
-clk_nets`` with the tap nets only). The trunk nets carry a rule of double
width and spacing on Metal4 and Metal5::

    root 1359.4 16.3, hub 1636.8 1252.8, 2 stem and 1 branch stages
    u_cg_mem   u_cg_mem.u_gate/CLK      2151.0 1803.2
    u_cg_fe    u_cg_fe.u_gate/CLK       1625.6 718.7
    u_cg_eq    u_cg_eq.u_gate/CLK       2047.0 1369.7
    u_cg_bank  u_cg_bank.u_gate/CLK     706.8 1124.2

Two things went wrong on the way and were fixed in the scripts:

- The tree builder skips a net that a buffer from its own list drives
  (CTS-0105), so with sg13g2_buf_16 in both the trunk and the tree list no
  region got a tree. The trunk keeps sg13g2_buf_16 and the tree uses
  sg13g2_buf_4 and sg13g2_buf_8.
- The gate cell drove its region's two tree roots through 0.22 pF, 1.07 ns
  and a 1.36 ns slew. The strong tap buffer after each gate took that to
  0.5 ns.

The bank region, with ten SRAM clock pins and its flops spread over the
west half, came out latest, and flow/balance.tcl delayed the others to it.
In this run the stages stood in front of the gates::

    round 1 bank   2744 sinks mean 4.400 ns, 0 stages
    round 1 fe     6542 sinks mean 3.729 ns, 5 stages
    round 1 eq     4198 sinks mean 3.656 ns, 6 stages
    round 1 mem     437 sinks mean 2.919 ns, 12 stages
    round 1 free   1957 sinks mean 2.901 ns, 12 stages
    clk_axi 119 sinks mean 2.305 ns, clk_core at u_csr 847 sinks mean 4.455 ns, 17 stages

The clock report on the tree (scripts/clock_report.tcl, placement
parasitics) showed why that was wrong::

    trunk latency to u_cg_bank                     1.513 ns  limit  1.10  MISSED
    trunk latency to u_cg_mem                      3.151 ns  limit  1.10  MISSED
    gate latency matching                          1.638 ns  limit  0.20  MISSED
    bank     2744 sinks  insertion 3.500 to 4.713 ns, mean 4.371
    skew, bank                                     1.213 ns  limit  0.60  MISSED
    clk_axi against clk_core, mean arrivals        0.088 ns  limit  0.30  met
    skew, clk_adc                                  0.089 ns  limit  0.50  met

The gates were 1.6 ns apart because the balance stages stood in front of
them, and the bank's SRAM pins, on a subtree of their own, came 1.2 ns ahead
of its flops. From commit 2caf3f1 the stages go between each gate and its
tap buffer and in front of each SRAM clock pin; run R9 uses that.

Even balanced, the insertion is 4.4 to 4.7 ns against the plan's 2.7 ns,
and the trunk to the nearest gate 1.5 ns against 1.1 ns. The plan's
figures were set for a 1960 x 1510 um die, and this one is 2.8 x 2.1 mm: the
stem alone is 1.5 mm of wire and the regional trees run nine to eleven
levels of sg13g2_buf_8 at the slow corner.

After the tree, setup repair (300 moves) and hold repair (578 buffers):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Utilization
   * - detailed placement, ideal clocks
     - -3.809
     - -12,938
     - 54.4%
   * - after the tree, propagated clocks
     - -3.475
     - -14,145
     - 55.9%

Global route
============

With the layer adjustments that the kit's notes give for large blocks
(0.65 on Metal2, 0.5 on Metal3, 0.15 above), the router had not removed
its overflow after 100 rounds and 70 minutes, and we stopped it. A probe
with two rounds showed where the overflow lies: 12,310 of 13,083 overflows
were vertical, in cells of zero vertical capacity over the SRAM stacks. The
nets that use them join pins in two channels of the bank stack, such as the
ring write bus, which reaches all four ring SRAMs, and the coefficient read
data, whose flops the placer spread over both sides of the coefficient pair.
The SRAMs block Metal1 to Metal4, Metal5 runs across, so such a net has to
leave the stack on the east side, and the placer does not know that.

At 0.35, 0.3 and 0.1 and ten rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          797878        335924           42.10%             1 /  3 / 1577
    Metal3         1095423        459809           41.98%             5 /  1 / 620
    Metal4         1157700        118060           10.20%             1 /  2 / 3426
    Metal5         1343244        116937            8.71%             6 /  1 / 526
    Total          4394245       1030730           23.46%            13 /  7 / 6149

Repair on the global routes then started from WNS -8.4 ns, the detours
around the stacks included, and antenna repair with overflow left spent
over half an hour in the router's incremental pass after its first round of
459 diodes. We stopped it and routed R7 from the global routes as they
were (GRT_REPAIR 0, ANTENNA_ITERATIONS 0, GRT_ALLOW_CONGESTION 1), which is
the route below.

Detailed route and GDS
======================

Fill cells (sg13g2_fill_1 and _2, 688,937 of them) went in before the
router, which ran on 14 threads with its rounds capped at four to bound its
run time on the congested routes. It took 50 minutes, 13 of them in the
first round::

    round          0        1        2        3        4
    violations     68,399   25,686   23,532   3,764    3,035

    Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5
    Cut Spacing          0      0      0     46      0
    Metal Spacing       77      2    368      0     98
    Recheck              4      0      0      0      0
    Short               50     22   2308      0     60

The count was still falling fast when the cap stopped it. Most of what is
left are shorts on Metal4, the layer that the SRAMs keep for themselves;
they follow the global routes that crossed the stacks. Total signal wire is
7.61 m, with 1,073,669 vias. check_antennas on the routed database found
355 nets and 414 pins over the ratio, since antenna repair was left out.

The final stage wrote the database, DEF and netlist and then stopped: the
extraction had no rule file (RCX-0468), which is fixed in commit 5c9e152.
The GDS was streamed with KLayout from the final DEF and the kit's cell and
SRAM layouts. The streamer reported eight corner and edge cells of the
SRAMs' bit-cell kit that the SRAM layouts name and that none of the kit's
GDS files holds, and left them empty.

Sign-off
========

The whole ``signoff run signoff/brx_slice.toml`` ran on R7's
database, GDS and synthesized netlist as six runs side by side, one for each
group (``--only function``, ``logic``, ``timing``, ``layout``, ``decks``,
``project``, each with its own ``--out``), so that the decks could start at
once. The project group ran without the bench, so its goal had no figure;
``--only bench,goals`` then passed the goal at 10.24. The structure and
crossings items failed on the configuration and passed once it was mended
(commit 3349c60, a second run of those two checks).

.. list-table::
   :header-rows: 1

   * - Check
     - Result on R7
   * - lock, design, bench, coverage, mutants
     - pass (bench 17 of 17, bench_msym_per_s 10.24, lines 99.1%, branches
       98.2%, mutants 86.7% and 70%)
   * - gatesim
     - pass, 22 of 22: the bench on the synthesized and the final netlist
   * - size
     - fail: 109,650 cells against at most 93,000
   * - equiv
     - pass: the final netlist equals the synthesized one
   * - rtl
     - fail: 4,191 of 16,471 registers and 197 SRAM inputs not proved equal
       to the RTL. 105 flops of the netlist keep generated names from
       synthesis (``_186318_`` and on) and have no partner in the RTL, so
       the registers that read them can't be matched. The bench passes on
       both netlists (gatesim), so we take this for a naming fault of our
       synthesis script until shown otherwise.
   * - structure, crossings
     - fail on the configuration (seven lockup latches not listed, a reset
       entry for the shift mode that signoff does not search), pass after
   * - placement, macros, grid, power, ir
     - pass; 222.6 mW on the workload's busy window, static drop 0.12% on
       VDD
   * - routing
     - fail: 506 shorts and 3,351 rule markers, of them 2,607 Metal4
       shorts, mostly to the supply over the SRAM stacks
   * - antenna
     - fail: 355 nets, worst ratio 270.7 against 200
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - slack
     - fail: setup -13.03 ns at the slow corner (9,591 endpoints), -4.20 ns
       typical, +0.52 ns fast; hold -0.32 ns in func, -2.65 ns in shift
   * - clocks
     - fail: clock slew 621 ps on 5 of 16,421 pins at the typical corner;
       scan_clk port skew 2.85 ns at 17 of 1,715 port registers
   * - electrical
     - fail: 913 pins over the slew limit, 302 over capacitance, slow corner
   * - drc
     - fail: 286 spacing markers on Metal2 to Metal5 and Via4 (M4.b 109,
       M4.e 58, M2.b 50, M5.b 49, V4.b 15, M5.e 4, M3.b 1), where the router
       left its violations; the kit's extra rules were not run
   * - lvs
     - fail: 30 shorts, the router's; ports, opens and devices pass, with
       the SRAMs compared as black boxes
   * - goals
     - pass (separate run)
   * - record
     - fail: no runs/signoff.csv

clock_latency_ns is 4.34 (scan_clk, slow corner) with clk_core's mean
arrival at 3.94 ns, and clock_skew_ns is 3.72.

The project's own checks on the final database: scan_shift passes (eight
chains, order and scan_out), reset_x passes, utilization passes (report
only), and power_ratio passes with idle standard-cell power at 12.5% of the
busy window's (24.7 against 197.9 mW, typical corner, propagated clocks,
wires estimated from placement because the final stage wrote no SPEF). The clock report, with the kit's extraction rules, gives the gates
1.5 ns apart (0.66 to 2.18 ns from the pin), regional skews of 0.13 to
0.88 ns and 2.06 ns over all clk_core sinks, and clk_axi 0.38 ns from its
clk_core flops; its mean arrival of clk_core is about 1.3 ns below
sign-off's, which we have not explained, so sign-off's clock figures are the
ones to go by. The trees were balanced on placement estimates, which put
the bank region 1.8 ns later than extraction does, and that is where the
skew of the routed tree comes from.

Every group finished within 35 minutes of the GDS, the decks last. The
misses stand in signoff/pending. What they call for, in order: route the
frozen RTL (R9) with repair after global route and antenna repair, which
needs the overflow over the SRAM stacks gone first (the ring write bus and
the coefficient read data kept to one side of the stack, or channels wide
enough to take them); give the 105 flops with generated names their RTL
names in synthesis; balance the trees on extracted rather than estimated
wires; let the router run its rounds to the end.

.. image:: routed_r7.png
