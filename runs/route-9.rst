The current flow: clk_adc met, the interpolator's clock broken by the ECO
=========================================================================

Run route-9 was make signoff with 8 threads in a fresh checkout of commit 56cc28d beside the locked limits, whose build folder held run route-6's stages. Placement was reused unchanged (the placement of route-6); the tree, routing and every later stage ran. Its tree stage differs from route-6's in the bands for the rest of clk_adc, the windows 0.09 ns lower and the ADC branch's pad count, and its ECO adds the clock step of commit 294517f.

Clock report at three points of the run (scripts/clock_report.tcl on each database with its own extraction, slow corner):

.. code-block:: text

                                 routed (7_route)    after ECO pass 1    final (after pass 2)
   clk_dac, all sinks            2.221 to 2.731 ns   2.221 to 3.183 ns   2.227 to 3.503 ns
   interpolator branch           2.378 to 2.731 ns   2.367 to 3.183 ns   (to 3.503 ns)
   u_interp.u_taps1 A_CLK        2.548 ns            2.768 ns            2.846 ns

The routed tree came within 0.031 ns of the 2.2 to 2.7 ns window, and every later growth lies in the interpolator branch during the ECO passes. The ECO's first pass split 3 clock buffers and upsized 8; route-6's ECO had no clock step and its interpolator branch stayed at 2.777 to 2.789 ns through both passes. Which of the step's changes slows the branch was not found in this session; the step is the next thing to mend, and run route-6's flow without it is the best result so far.

clk_adc meets its targets: the ADC input branch at 0.691 to 0.716 ns, the rest at 0.642 to 1.080 ns, skew 0.438 ns (runs/reports/clock_report_route9.txt).

Sign-off (runs/reports/signoff_route9.txt): SIGNOFF OPEN on slack (hold -0.154 ns slow, -0.102 ns fast into u_interp.tbl_word, whose capture clock is the late interpolator branch; setup +0.010 ns), clocks (clock-pin slew 210 ps on 25 pins; the clk_adc port registers pass) and electrical (10 slew pins, 2 capacitance pins, wire21227/X at 536.8 fF). drc, lvs, equiv, gatesim, rtl, power (22.89 mW), ir and the layout and constraint checks pass.

make signoff took 5,168 s. The project's other checks pass but for the clock report: scan shift through all eight chains, latency, the four-state check, the floorplan checks and the gated share.
