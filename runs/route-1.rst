First routed design
===================

Run route-1 took the RTL of commit 2ce628b (PD_TAPS 2) through the whole flow of commit 5ddb887 with 6 to 8 threads: synthesis, floorplan, scan, grid, placement, the clock tree, routing, fill, GDS and the hand-off views. Stage times: synthesis 72 s, placement 241 s, clock tree 176 s, routing 1,175 s, finish 58 s, GDS 13 s, views about 4 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global route
     - no overflow, Metal2 65% of its derated capacity
   * - Detailed route
     - 0 violations after three passes, 0 antenna nets with 400 diodes
   * - Wire length
     - 3.11 m, 348,755 vias, Metal2 to Metal5 only
   * - Cells
     - 54,261 (805,369 um2) with 400 diodes, plus 107,368 fill cells, 57% utilization
   * - clk_dac setup / hold, slow corner, extracted
     - -0.673 / -0.329 ns
   * - clk_dac hold, fast corner
     - -0.195 ns
   * - clk_adc hold, fast corner
     - -0.045 ns
   * - clk_adc, clk_bb setup, slow
     - +2.793, +6.688 ns
   * - Shift mode setup, worst
     - +21.2 ns (hold as in functional mode)

The clock tree met every target at its own stage, with placement parasitics (runs/reports/clock_report_cts1.txt): clk_dac 2.227 to 2.578 ns with 0.350 ns of skew at the slow corner and 0.271 ns at the fast, clk_adc 0.179 ns and clk_bb 0.194 ns of skew. After routing and extraction the same tree reads 1.735 to 2.790 ns with 1.055 ns of skew at the slow corner and 0.546 ns at the fast (runs/reports/clock_report_route1.txt):

.. code-block:: text

     framer flops               283   1.854  2.083  0.230   0.806  0.928  0.122
     interp flops               548   2.457  2.790  0.333   1.029  1.286  0.257
     tap[1]/A_CLK                 1   1.735  1.735  0.000   0.739  0.739  0.000
     clk_dac, all sinks        4215   1.735  2.790  1.055   0.739  1.286  0.546
   MISS clk_dac: insertion 1.735 to 2.790 ns at the slow corner, outside 2.20 to 2.70 ns
   MISS clk_dac: skew 1.055 ns at the slow corner, above 0.60 ns

The placement estimate of the clock wires is far from the extracted figure: most branches come out 0.3 to 0.7 ns earlier, the interpolator branch later. The pad buffers were sized against the estimate, so the tree is balanced to the wrong wire model. The hold misses follow from it: the worst is a scan path from u_framer.chip_valid (clock 1.80 ns) to u_interp.u_taps0.rdata[8] (clock 2.70 ns), -0.329 ns. The worst setup path ends in one xnor2_1 whose routed load takes 2.558 ns, a net that placement repair never saw at this length.

The fix that follows is twofold. The clock stage must balance against wire parasitics that match extraction (layer resistance and capacitance of the clock routing layers set for the estimate, or a balance step after global routing of the clock nets), and a timing ECO on the routed database must repair slew, setup and hold with extracted parasitics. flow/eco.tcl is that ECO stage. Neither KLayout DRC nor LVS nor the sign-off command has been run on this GDS yet.

Follow-up: run route-2
----------------------

The clock stage of run route-1 named each trunk, tap and pad buffer's output net after the buffer itself, so the written netlist was illegal Verilog: Verilator refused it in the scan shift simulation, Yosys refused it in sign-off's structure and crossings checks, and 82 clock nets got no parasitics. Commit b853dd8 names the nets apart. Run route-2 repeated the clock tree, routing, fill, GDS and views on route-1's placed database; the route came out the same (0 violations, 0 antenna nets, 3.11 m).

Sign-off on route-2 (--only size, structure, crossings, placement, macros, grid, routing, antenna, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions; runs/reports/signoff_route2.txt) passes every one of these but slack, clocks and electrical:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.1619 ns, u_interp.pair_q[0][0]$_DFF_P_/Q to u_interp.quad_q[0][16]$_DFF_P_/D; 101 of 10141 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.26096 ns, u_framer.chip_valid$_DFFE_PN0P_/Q to u_interp.u_taps0.rdata[8]$_DFF_P_/SCD; 32 of 10118 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.098712 ns; 33 of 10118 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 75 pins over; worst u_interp.u_taps1.u_macro/A_DOUT[31] 318.6 fF (at most 64)
   fail slew/func/typ_1p20V_25C (clocks): 253.72 ps (at most 150), u_adc_port.pin_i[5]$_DFF_P_/CLK; 13 of 4818 pins over

With every clock net extracted, the clock report (runs/reports/clock_report_route2.txt) reads clk_dac 2.020 to 3.138 ns with 1.118 ns of skew at the slow corner and 0.575 ns at the fast, and clk_adc 0.838 ns of skew. The scan shift simulation, the gated share (92.3%) and the latency check were not repeated on route-2 in this record.

What is left for the next run: a clock balance against wire parasitics that match extraction, the post-route ECO (flow/eco.tcl crashes, run eco-1), repair of the SRAM output loads (the interpolator's read data registers sit far from u_taps1's pins), then DRC, LVS, equivalence, gate-level simulation and power.
