Run route-18: the low-power tree at sign-off, not signed off
===========================================================

make signoff RUN=route-18 SIGNOFF_ARGS=--record in a fresh checkout of commit 0bb0aef (the ECO fix of a5c957a and the clock estimate) beside the locked limits, on route-17's build folder: every stage to the routing and its extraction was reused (inputs unchanged), and the three ECO passes, fill, GDS, views, clock report, hand-off and sign-off ran (3,494 s). The flow is route-17's with the last ECO pass ending cleanly when it has nothing to change.

Verdict: SIGNOFF FAIL inbound_tx (not signed off): 28 passed; failed: electrical (runs/reports/signoff_route18.txt). The project's checks: 8 passed, 2 failed (the sign-off and the clock report). The figures that --record wrote to the checkout's runs/signoff.csv were not committed.

What failed, and the cause of each
----------------------------------

* electrical: u_interp.u_taps1.rdata[8]$_DFF_P_/Q drove 305.3 fF at the slow corner, over the 300 fF limit. The ECO's own extraction saw it: its last pass listed twelve drivers over its 290 fF margin (rdata[8] at 0.31 pF among them) and buffered none. The report names them without the database's escapes (rdata[8] for rdata\[8\]), so the lookup of every bus bit failed and the driver was skipped. Commit 2d83093 looks the name up in its escaped form as well.
* clock report, clk_adc: skew 0.514 ns at the slow corner, over 0.5 ns, and the rest of clk_adc reached 1.046 ns against its input branch. The clk_adc trees were built without the tree builder's dummy loads (release 1.1: 0.973 ns, skew 0.446 ns). Sign-off's clocks check passed (its clock_skew_ns figure reads 0.514). Commit c7a2edf gives clk_bb and clk_adc their dummy loads again.
* clock report, clk_dac: insertion from 2.190 ns (ungated servo and configuration flops), the capture SRAMs at 2.198 and 2.199 ns, under the specification's 2.2 ns. The routed tree of small buffers came up to 0.13 ns earlier than the tree stage's estimate in most regions, and later only in the framer (to 2.544 ns). Commit c7a2edf moves both windows of the tree stage 0.05 ns later.

What it gained
--------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.1
     - route-18
   * - clock_power_mw
     - 11.06 (49% of 22.36 mW)
     - 6.12 (35% of 17.33 mW)
   * - power_mw; sequential, combinational
     - 22.36; 8.69, 2.33
     - 17.33; 8.64, 2.30
   * - Setup slack, slow
     - +0.022 ns
     - +0.050 ns
   * - Hold slack, fast / slow
     - +0.041 / +0.199 ns
     - +0.040 / +0.175 ns (fast under release 1.1's)
   * - Clock-pin slew, typical
     - 93.6 ps
     - 97.4 ps
   * - IR drop
     - 0.116%
     - 0.124%
   * - Utilization (final)
     - 57.8%
     - 56.3%

scripts/clock_power.tcl on route-18's final database with the views' extraction (runs/reports/clock_power_route18.txt): 13.21 mW with every gate open and 6.117 mW at the workload's share per region measured on release 1.1 (runs/reports/clock_duty_release11.txt), against sign-off's 6.116 mW; 1,095 tree cells, 224 pads, 146.7 mm of routed clock wire (160.6 mm in release 1.1), two gate output nets not measured (the router's report takes no escaped name). The clock report is runs/reports/clock_report_route18.txt: gates at 0.96 to 1.61 ns (slow), SRAM clock pins at 2.198 to 2.322 ns, u_taps1's at 2.260 ns against its region's flops at 2.363 to 2.517 ns.

The ECO still made clock moves on this tree (runs/route-17.rst): 66 early leaves padded and one pad removed ahead of u_taps1.
