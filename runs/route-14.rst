Run route-14: every check but one picosecond of setup
=====================================================

make signoff with 8 threads in a fresh checkout of commit f3db8bb beside the locked limits, with run route-13's flow folder copied in and its ECO stages and everything after them removed. Synthesis to routing were reused (route-13's tree and routes, route-6's placement); the three ECO passes, fill, GDS, views, clock report, hand-off and the whole sign-off ran. make signoff took 4,046 s. The pending list was empty.

What the ECO did (build/flow/reports/7_eco.txt of the run):

.. code-block:: text

   early leaf pad_111: 2.225 to 2.225 ns, padded
   early leaf pad_113: 2.225 to 2.225 ns, padded
   u_adc_port.u_msb.stage1$_DFF_PN0_ and 1 buffers or clock inverters moved to u_adc_port.wr_ptr\[2\]$_SDFFE_PP0P_
   u_adc_port.u_msb_fall.stage1$_DFF_NN0_ and 2 buffers or clock inverters moved to u_adc_port.wr_ptr\[2\]$_SDFFE_PP0P_
   nets over the capacitance limit with loads spread into groups: 19
   drivers over the capacitance limit given a buffer halfway to their loads: 62

The flow's own timing read -0.190 ns of setup at the slow corner before the first pass, -0.319 ns after its reroute, +0.031 ns after the second, and the third pass changed 8 nets.

Sign-off (runs/reports/signoff_route14.txt): SIGNOFF FAIL on slack alone; 28 checks pass, among them clocks (clock-pin slew, fanout, port registers), electrical (slew, capacitance, fanout at every corner), drc, lvs, equiv, gatesim, rtl, power (22.37 mW), ir (0.12%), routing, antenna, crossings and goals.

* Setup at the slow corner: -0.001 ns on one endpoint, u_interp.u_taps1.u_macro A_DOUT[10] to u_interp.u_taps1.rdata[10] (runs/reports/worst_paths_route14.txt). In the path the SRAM's clock pin arrives at 2.669 ns (late, derated) and the read-data flop's at 2.295 ns (early), with 0.173 ns of reconvergence credit; the SRAM's access takes 6.857 ns and two wire buffers 0.512 ns. The clock report puts u_taps1's pin at 2.542 ns, at the late end of the interpolator's flops (2.375 to 2.542 ns), where the plan holds SRAM clock pins about 0.2 ns ahead of their flops. Its tree hangs on tap_interp_main, whose net (333 fF) runs round the west end of u_taps1, and four pads stand ahead of its root: the tree stage aimed it at 2.18 to 2.31 ns on the estimate. The MSB synchronizer bound of route-13 (-0.033 ns) is met.
* Hold: +0.034 ns at the fast corner, +0.096 ns typical, +0.184 ns slow; the shift mode meets both.

Clock report (runs/reports/clock_report_route14.txt, sign-off's extraction): every target met. clk_dac 2.254 to 2.666 ns, skew 0.412 / 0.248 ns; clk_adc skew 0.445 / 0.238 ns, the ADC input branch at 0.529 to 0.554 ns and the rest within the plan's window; clk_bb skew 0.168 / 0.084 ns; 92.3% of clk_dac flops gated. The SRAM clock pins lie inside the window, but u_taps1's (2.542 ns) stands level with its latest read-data flops, which is the one miss above.

The project's other checks pass: scan shift through all eight chains, latency (10 cycles), the four-state check, the floorplan and final floorplan checks, the gated share; each check shown failing on its bad input passes that test too.

Not done: a fourth run. What it would take, from this record: pull u_taps1's clock pin earlier by one pad (about 0.13 ns), either in the tree stage (its SRAM tree aimed on a wire model that sees the way round the macro) or as an ECO step that removes a pad ahead of an SRAM clock pin whose read path fails; then the full make signoff again.
