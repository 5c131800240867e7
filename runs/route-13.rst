Runs route-10 to route-13: the tree's buffers at their loads, and an ECO that leaves clock nets alone
======================================================================================================

Each run was make signoff with 8 threads in a fresh checkout beside the locked limits, with an earlier build's flow folder copied in, so that the unchanged stages (synthesis to placement: the placement of run route-6) were reused. Runs route-10 and route-11 were stopped once their routed clock report had been read.

Diagnosis of run route-9 (the current flow at the start)
--------------------------------------------------------

A trace of the latest interpolator flop (u_interp.u_taps1.rdata[25], late arrival at the slow corner) through its clock buffers, on route-9's routed database and on its final one:

.. code-block:: text

   routed (7_route)   clkbuf_leaf_15 (734.9, 1731.2) drives 5 flops at y 1495 to 1510 um, slew 0.254 ns at them: 2.867 ns
   final (8_final)    the same path with four buffers more on its clock nets:
                      cap_7_eco_5, cap_7_eco2_6 on tap_interp_main_clk, cap_7_eco2_22 and cap_7_eco_2 below it: 3.679 ns

Two causes:

* The ECO's capacitance step put buffers on clock nets (a clock net over 270 fF took a buffer halfway to its loads like any signal net). Each added 0.13 to 0.25 ns to the interpolator branch, and the late branch gave the hold misses into u_interp.tbl_word.
* The tree builder stands its buffers on the nodes of its own H-tree. On route-9's tree database 181 of 1,340 tree buffers stood more than 60 um from the centroid of their loads, interpolator leaves 240 to 290 um away on the far side of u_taps1 (clkbuf_leaf_15 in the channel at y 1733 um, its flops below the macro at 1495 um). Their long leaf wires gave the clock-pin slew misses and the spread between the tree stage's estimate and the routed tree.

Fixes, one commit each
----------------------

* f5cb817: the ECO touches no clock net in its capacitance, slew and weak-driver steps; the tree stage splits a tree buffer over the fanout limit of 8 into twins, and holds the tree's cells on free sites (the logic makes way, as for the trunk and taps).
* bc51e9e: the tree stage's trim slows no leaf past 0.15 ns of slew at its flops on the estimate.
* 75f2d4f: a tree buffer that the builder put inside a macro goes to the nearest free site over every row segment; the first try took the nearest row by height and moved clkbuf_4_5__f_tap_adc_rest_1_clk 479 um.
* 7fab6d2: each of the builder's buffers moves to the centroid of its loads, leaves first, before it is held. Tree buffers more than 60 um from their loads: 185 of 1,382 before, 14 after (all 14 drive one SRAM clock pin, whose pin lies inside the macro).
* 2369a1f: in the ECO a driver over the capacitance limit whose loads lie more than 300 um apart gets one buffer for each group of them, and a third, last pass mends only what misses a limit.
* b1aa329: a leaf whose loads span more than 300 um gets a twin for each further group (route-11's feedback leaf reached flops 775 um apart and left 0.22 ns of clock slew at them).

Results
-------

.. code-block:: text

   run       flow      routed clk_dac, slow     routed clk_adc skew   sign-off
   route-10  75f2d4f   2.245 to 2.847 ns        0.638 ns              stopped in the ECO
   route-11  7fab6d2   2.202 to 2.595 ns        0.458 ns              stopped in the second ECO pass
   route-12  a4a3f6b   (route-11's tree)        (route-11's tree)     SIGNOFF OPEN: setup -0.029 ns, 2 clock pins at 166 ps, 1 pin at 345.8 fF; clock report: clk_dac from 2.197 ns
   route-13  b1aa329   2.197 to 2.631 ns        0.453 ns              SIGNOFF FAIL on two stale pending rows: clocks and electrical pass; setup -0.033 ns; clock report: clk_dac from 2.191 ns

The routed figures are scripts/clock_report.tcl on each run's 7_route.odb with the flow's own extraction (/tmp reports, not kept); the sign-off figures are from each run's make signoff log.

Run route-13 (commit b1aa329, 5,260 s) is the first run whose clock-pin slew, fanout, slew and capacitance all pass sign-off at every corner; its verdict is SIGNOFF FAIL only because the pending rows of those two checks, written for route-9, still stood (runs/reports/signoff_route13.txt). Hold is met at every corner (+0.044 ns at the fast corner), and every other check passes: drc, lvs, equiv, gatesim, rtl, power (22.33 mW), ir (0.12%), routing, antenna. What remains:

* Setup -0.033 ns at the slow corner on two endpoints: u_adc_port.wr_ptr[2] to the first stages of its synchronizers, u_adc_port.u_msb.stage1 and u_msb_fall.stage1, on the 1.0 ns data-path bound of the capture-phase crossing. The flop's clock-to-output takes 0.468 ns, a buffer 0.207 ns, and the scan flop's setup 0.351 ns: the placer put the two stages beside the clk_dac logic that reads them, about 500 um from the MSB's flop. The ECO's timing repair could not buffer the net (RSZ-0075, makeBufferedNet failed for wr_ptr[2]).
* The clock report misses the clk_dac window's start by 0.009 ns: u_adc_port.u_msb_fall.stage1, the falling-edge stage clocked through its own inverter, reads 2.191 ns (2.197 ns on the routed database).

clk_dac after sign-off's extraction: 2.191 to 2.633 ns, skew 0.442 / 0.249 ns; clk_adc skew 0.453 / 0.243 ns, ADC input branch 0.528 to 0.556 ns; clk_bb 0.164 / 0.084 ns (runs/reports/clock_report_route13.txt).

Next (commit f3db8bb): in its first pass the ECO moves the two first stages, the buffer between them and the MSB, and the falling-edge stage's clock inverter to the MSB's flop, so that the 1.0 ns bound spans a short wire and the stages' own outputs (half and a whole clk_dac period to the second stages) take the long one; and it gives an early clk_dac leaf (earliest flop before 2.26 ns, latest before 2.53 ns) a pad buffer.
