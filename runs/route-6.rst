Pockets blocked, ports buffered, clock cells settled: setup and hold met
========================================================================

Run route-6 was make signoff with 8 threads in a fresh checkout of commit 665ff1e beside the locked limits, whose build folder held a copy of run route-5's stages. Synthesis was reused (RTL of 8cd7f8f, unchanged); every later stage ran, since the flow's common script had changed. It took 6,776 s, with runs of other checkouts beside it for most of that time: placement 255 s, the tree 130 s, routing 3,185 s, the ECO 689 s and its second pass 712 s, fill to hand-off 400 s, and 1,254 s of sign-off and the project's checks. The flow's changes are those of runs/route-6a.rst: the two pockets without pins blocked, a buffer at every switching port, the clock cells settled on free sites, the ADC branch aimed at the rest of clk_adc, and the ECO's capacitance, weak-driver and pin-placed buffers.

Timing at each stage (slow corner, clk_dac, the flow's estimate or extraction):

.. code-block:: text

                                      route-5            route-6
   tree stage (placement estimate)    +0.029 ns          +0.057 ns
   global routes                      -1.474 ns          -3.081 ns
   repair on the global routes        -1.152 ns          -0.279 ns, 9 endpoints
   extraction of the routed database  -1.405 ns          -0.178 ns
   after the ECO, extracted           -0.404 ns          +0.036 ns
   sign-off, setup                    -0.341 ns          +0.007 ns
   sign-off, hold                     +0.042 ns          +0.021 ns

The global routes read worse than in the trials (runs/route-6a.rst, -1.313 ns): with the port buffers' final netlist the placement differed, and framer nets beside the west end of u_taps1 were driven by single-strength buffers (slews to 2.4 ns). Their repair of slew and capacitance on the global routes took the start of the setup repair to -1.132 ns.

Sign-off (runs/reports/signoff_route6.txt): SIGNOFF FAIL. Setup and hold pass at every corner in both modes, so the slack check fails only on its pending row, which names a miss that no longer exists. drc, lvs, equiv, gatesim, rtl, power (23.02 mW), ir and every layout and constraint check pass, and port_buffers passes. Open:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_interp.u_taps1.rdata[28]$_DFF_P_/Q 301.5 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_tap_reg_main_clk/X 16 (at most 8)
   fail port_skew/func/slow_1p08V_125C/clk_adc: 0.55114 ns (at most 0.5), u_adc_port.pin_i[3]$_DFF_P_/CLK at 0.5917, mean 1.143; 25 of 27 port registers over
   fail slew/func/typ_1p20V_25C: 189.2 ps (at most 150), u_interp.tbl_rdata_interp[13]$_DFFE_PP_/CLK; 12 of 4840 pins over

The clock report (runs/reports/clock_report_route6.txt) misses three targets: clk_dac insertion 2.334 to 2.789 ns against 2.2 to 2.7 ns (every SRAM clock pin met; interpolator flops to 2.789 ns), clk_adc skew 0.833 ns against 0.5 ns, and the rest of clk_adc at 1.017 to 1.425 ns against the ADC input branch at 0.59 to 0.62 ns. clk_dac skew is 0.461 / 0.227 ns and the ungated east tap, settled 10 um from its place, now gives the DAC port flops 2.439 to 2.447 ns. The other project checks pass: scan shift through all eight chains, latency 10 cycles, the four-state check, the floorplan checks (utilization 57.9%) and the gated share (92.3%). The hand-off read back.

Causes of the misses and what follows:

* The rest of clk_adc hung on one tap at its flops' centre, which lay in the macro column and settled 315 um off, and one tree reached 201 flops over 450 by 825 um. Commit 3dd92f6 drives the rest from a buffer at the pin through one tap for each band of at most 72 flops; its tree stage estimates 0.73 to 0.98 ns on this placement (1.006 to 1.355 ns before).
* clkbuf_0_tap_reg_main_clk, the root of the reg branch's tree, drove 16 sinks; the same root drove 16 in run route-3. The ECO of commit 294517f splits clock buffers over the fanout limit.
* The 12 clock pins at 189 ps sit behind one leaf buffer that the tree stage had slowed to bring its flops into the leaf window. The same ECO upsizes a clock buffer whose sinks pass 0.17 ns at the slow corner (0.237 ns here).
* rdata[28] was at 301.5 fF after the second pass's reroute; the ECO now treats 270 fF as the limit.
* The interpolator and feedback flops came out up to 0.2 ns later than the tree's estimate; commit e71d3bf lowers the tree's windows by 0.09 ns to centre the routed spread.
