clk_adc in bands, the ECO's clock repairs, and a clock-cell search that failed the interpolator
===============================================================================================

Run route-7 was make signoff with 8 threads in a checkout of commit 294517f whose flow/cts.tcl was that of commit 3dd92f6 (the bands for the rest of clk_adc and the search over every row segment for clock-cell sites, without the lower windows of e71d3bf). Its build folder held run route-6's stages, and placement was reused unchanged; the tree, routing and everything after ran again (4,012 s, with other runs beside it). Its ECO was that of 294517f: clock buffers over the fanout limit split, clock buffers with slow sinks upsized, and drivers from 270 fF on buffered.

Sign-off (runs/reports/signoff_route7.txt): SIGNOFF OPEN on slack, clocks and electrical. Against run route-6:

.. code-block:: text

                                   route-6                        route-7
   setup, slow                     +0.007 ns                      -0.251 ns, 4 endpoints (u_reg_port.answer_rdata)
   hold                            +0.021 ns                      +0.001 ns
   clk_adc port skew               0.551 ns (fail)                passes
   clock fanout                    16 on clkbuf_0_tap_reg_main_clk passes
   clock-pin slew, typical         189 ps on 12 pins              182 ps on 33 pins (u_interp.pair_q)
   capacitance, slow               1 pin (301.5 fF)               fanout21207/X 322 fF, u_taps1 A_DOUT[12] 70 fF of 64
   slew, slow                      passes                         u_taps0 and u_taps1 A_ADDR[3] 0.625 ns of 0.595
   power                           23.02 mW                       23.34 mW

The clock report (runs/reports/clock_report_route7.txt) misses clk_dac insertion (2.330 to 3.004 ns), clk_dac skew (0.674 ns), and clk_adc skew (0.569 ns, ADC input branch 0.55 ns, the rest 0.66 to 1.12 ns against route-6's 1.02 to 1.43 ns).

Diagnosis. Already on the routed database, before the ECO, the interpolator flops came out at 2.442 to 3.201 ns against the tree stage's estimate of 2.405 to 2.591 ns. With the search over every row segment, the interpolator's drive and main taps stood at their planned places beside the gate (668.6, 1508.2 um); in route-6 the earlier search had put them at the west end of u_taps1 (472.8, 1515.8 um), and the same branch came out at 2.536 to 2.777 ns. The ECO's upsizing of 17 clock buffers brought the branch to 2.610 to 3.088 ns, and the late capture clock on u_interp fed the setup and slew misses. The cause of the estimate's error on that branch was not found. Commit 56cc28d goes back to route-6's search and keeps the bands, the lower windows and the ADC branch's pad count (run route-9).

The capacitance and slew misses are new ones left by the second ECO pass's reroute, where each pass mends the misses of the routes before it.
