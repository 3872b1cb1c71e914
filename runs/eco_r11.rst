==============================
R11: ECO on the routed R10
==============================

R11 is R10's routed database taken through the ECO stage (flow/eco.tcl)
and signed off again in both modes at every corner. The stage reads the
routed database, extracts it and reads the SPEF back, repairs slew,
capacitance and fanout, then setup and hold with the scan enable released,
legalizes, and routes every signal wire again from the global routes.

On R10's extracted wires the repair found 8 slew, 9 fanout and 4
capacitance misses (18 buffers on 21 nets), 3 setup endpoints on nominal RC
(pin swaps only, WNS -0.126 to -0.015 ns) and 350 hold endpoints (257 hold
buffers). Its first try kept the old wires and rerouted only the nets whose
pins changed. The router stopped on its own slanted connections to the SRAM
pins when it read them back (DRT-1010), and with those nets routed again
too it met 1.4 million violations in its first pass, so that try was
stopped. The stage now destroys every signal wire. The router then went
58,917, 20,838, 19,155, 479, 6, 2, 2 and 0 violations (52 min, 10 threads),
the same course as R10's own detailed route.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - R10
     - R11
   * - setup, func, slow
     - -0.461 ns, 27 endpoints
     - -0.550 ns, 30 endpoints
   * - hold, func
     - -0.272 ns slow, 54 to 284 endpoints by corner
     - -0.002 ns fast, 1 endpoint
   * - hold, shift
     - -3.147 ns, 152 endpoints (slow)
     - -3.176 ns, 48 endpoints (slow)
   * - output hold, shift
     - 41 of 82 ports
     - 41 of 82 ports
   * - slew, capacitance (slow)
     - 14 and 5 pins
     - 13 and 4 pins, all at taps2
   * - ports without a buffer
     - 105
     - 94
   * - antenna
     - 57 nets, worst 246
     - 55 nets, worst 417
   * - flow's final WNS, nominal RC
     - -0.126 ns
     - -0.206 ns

Func hold is repaired but for one endpoint by 2 ps. Setup came out 0.09 ns
worse: the new route moved the wires of the register read mux, and the
stage repairs setup on nominal RC, where the path had only 0.126 ns to go.
Sign-off's slow corner takes the maximum RC, which costs about 0.35 ns on
these paths, so the next repair wants that margin. The shift-mode misses
are untouched, since the stage, like the flow, repairs with the func SDC.
The taps2 misses stay because its pins face open rows and its DOUT flops
and address drivers were placed far from them. The antenna misses come
from the new route, which was not followed by antenna repair.

The clock and power figures moved little. ``make clock_report`` on R11's
final database (runs/r11/clock.rpt) missed the same 13 targets as on R10.
The trunk reached the gates at 1.215 to 1.461 ns with 0.247 ns between
them, the skew over all clk_core sinks was 1.419 ns, and clk_axi's mean
arrival was 0.809 ns ahead of clk_core's at u_csr. Sign-off's power check
read 246.8 mW at full load with 0.36% of IR drop on VDD, and ``make
power_ratio`` gave 12.2% (27.5 mW idle against 224.9 mW busy), against
246.7 mW and 12.3% on R10 (runs/r11/power.txt).
