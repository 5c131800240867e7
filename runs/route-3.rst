Clock taps round the SRAMs and repair on the global routes
==========================================================

Run route-3 took the RTL of commit 2ce628b through the flow of commits eee2e91 to 9133bc8 with 8 threads: the placement is place-3's (+0.020 ns at the slow corner, ideal clocks), then the clock tree with taps round the SRAMs and the calibrated clock wire model (runs/calib-1.rst), global routing with repair of slew, capacitance, setup and hold on the global routes, detailed routing, fill, GDS and views. Two earlier tries on the same flow are in runs/runs.csv: route-3a and route-3b held the SRAM pin registers at their pins and left 180 and 573 global-route overflows over u_taps1, where the interpolator's logic lies on both sides, so the pin registers were dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global route
     - no overflow, 89 s, Metal2 65% of its derated capacity (runs/reports/route_route3.txt)
   * - Global route timing before and after repair (estimate)
     - clk_dac setup -1.122 to -0.088 ns, hold -0.052 to +0.123 ns slow, -0.116 to +0.050 ns fast
   * - Detailed route
     - 0 violations after two passes, 0 antenna nets with 385 diodes
   * - Cells
     - 54,495 (807,120 um2) without 107,349 fill cells; final utilization 57.2% (scripts/check_floorplan.tcl)
   * - clk_dac flops behind gates, final database
     - 92.3% of 4,204 (scripts/flop_report.tcl)
   * - Setup, slow corner, sign-off's extraction
     - -1.494 ns on 33 endpoints, -7.617 ns in all
   * - Hold, slow / fast
     - -0.024 / -0.021 ns on 1 and 3 endpoints

Sign-off on the route-3 database (--only size, structure, crossings, placement, macros, grid, routing, antenna, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions; runs/reports/signoff_route3.txt) passes all but slack, clocks and electrical. The clock report on the routed database with the views' extraction (runs/reports/clock_report_route3.txt):

.. code-block:: text

     interp flops               548   2.566  2.677  0.111   1.102  1.251  0.150
     u_taps1/A_CLK                1   2.796  2.796  0.000   1.277  1.277  0.000
     clk_dac, all sinks        4213   2.229  2.796  0.567   0.977  1.298  0.321
     ADC input registers         25   0.806  0.898  0.091   0.307  0.354  0.047
     clk_bb, all sinks          388   0.803  0.891  0.087   0.357  0.434  0.076
   MISS clk_dac: insertion 2.229 to 2.796 ns at the slow corner, outside 2.20 to 2.70 ns
   MISS clk_adc ADC input registers: insertion 0.806 to 0.898 ns at the slow corner, outside 0.45 to 0.75 ns

clk_dac skew after extraction fell from 1.118 ns (route-2) to 0.567 ns at the slow corner and from 0.575 to 0.321 ns at the fast, inside the 0.6 ns target at both. Insertion misses by 0.096 ns at u_taps1's clock pin, and the framer flops reach 2.720 ns. Hold, -0.261 ns in route-2, is now -0.024 ns on one SRAM input.

The worst setup path is the one of route-2: a 17-bit carry chain from u_interp.pair_q, clocked in the channel above u_taps1, to u_interp.quad_q below it. Its last gate, an xnor2_1, drives 300 fF round the SRAM with 3.8 ns of slew. The repair on the global routes did not buffer it, and no RTL change was made for it in this run.

ECO: flow/eco.tcl read the routed database with the extraction of flow/extract.tcl (setup -0.964 ns, hold -0.047 ns), repaired 86 nets for slew, capacitance and fanout, resized 36 cells for setup (-0.221 ns in its own estimate) and inserted 26 hold buffers (+0.030 ns). Its detailed route ended each of three rounds with the same five markers (Metal1 spacing and one short at cell pins in the interpolator channel, one Metal2 spacing), through moves of the cells at the markers, reroutes of their nets and a return of resized cells to their routed sizes (runs/reports/eco_route3.txt, of the last try). The ECO stage stays outside the chain to GDS, and fill, GDS and views are taken from the routed database.

Whole sign-off
--------------

make signoff rebuilt route-3 from a clean checkout with 8 threads; its stages repeat route-3's results exactly (same routing report). The whole run (runs/reports/signoff_whole_route3.txt, figures in runs/signoff.csv) ends SIGNOFF OPEN: drc 1,097 s, lvs 457 s, equiv, gatesim, rtl, power (21.04 mW, 9.87 mW of it in the clock), ir (0.127%, 1.5 mV) and all layout, constraint and function checks pass; slack, clocks and electrical fail as listed in signoff/pending. The project's own checks (runs/reports/make_signoff_checks_route3.txt) pass gated share, floorplan on the placed and final databases, the layer check's bad input, scan shift through all eight chains of the final netlist, latency and four-state; the clock report misses as above. In that recorded run the clock report stopped at once for want of SDC_FILES, since scripts/signoff.sh was called without make; the make-driven run before it read the three misses above, and scripts/signoff.sh now sets SDC_FILES itself.

Stage times from the clean checkout: synthesis to routing 1,421 s, fill, GDS, views and clock report 301 s, sign-off and own checks 1,225 s, 2,947 s in all. The run was made in two parts on one checkout, since the ECO stage was taken out of the chain to GDS between them.
