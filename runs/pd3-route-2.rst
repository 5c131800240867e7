inbound_tx_pd3: second full pass
================================

Run pd3-route-2 built inbound_tx_pd3 in a fresh checkout with an empty build folder at 8 threads: ``make signoff_pd3 RUN=pd3-route-2 SIGNOFF_ARGS=--record`` on commit 6e745c7, 7,183 s of stages before the sign-off. Its sign-off run was stopped by hand once the structure check had failed on one item, which listed the input of place18123, a placement buffer between the MSB's flop u_adc_port.wr_ptr[2] and its synchronizers' first stages, as undriven. The first ECO pass had moved it with the first stages, and its timing repair then left it on no net at all (7_route.odb has it driving both first stages, 7_eco.odb has it with neither pin connected). Commit f972ddb makes the finish stage remove a standard cell left on no signal net before fill. The same command in the same checkout, moved to f972ddb, reused every stage to the last ECO pass by content and ran from the finish stage on (one cell removed).

The sign-off ended **SIGNOFF PASS** at inbound_tx_pd3, 29 passed, with its 16 figures written to runs/signoff.csv (runs/reports/signoff_pd3_route2.txt): setup +0.137 ns (u_interp.u_taps1's read data), hold +0.048 ns at the fast corner, power 18.27 mW of which clock 6.52 mW, static IR drop 0.128%, utilization 56.1%, die 3,046,450 um2, 113,242 cells synthesized. Nothing of inbound_tx_pd3 is left in signoff/pending but the clock report's row: the project's checks passed 10 of 11, and the clock report misses clk_adc skew (0.617 ns against 0.50 ns) and the rest of clk_adc's insertion (to 1.167 ns against the plan's 1.11 ns), below. The mutant check catches 27 of 30 and 18 of 20 in control logic with the extra bench; survivors 11 (u_msb_fall.q never reset), 17, 19, 93 and 94, as at inbound_tx (runs/tx-route-1.rst).

What changed since pd3-route-1
------------------------------

- Tap multipliers in carry-save form across their first register (commit 2fd5c12, doc/plan.rst, Pipeline). No stage added, latency 10 cycles.
- The ECO's resizer estimates the nets that it or the stage changes from their placement and keeps the extraction for the rest (no EST-0027). The first pass's setup repair started at -0.014 ns on u_adc_port.u_msb_fall.stage1's 1.0 ns bound, after the stage's own edits, where the slack report read +0.115 ns for clk_dac before them; at inbound_tx (run tx-route-1) it started at -0.052 ns, the extraction's own figure.
- An SRAM clock pin before 2.24 ns on the extraction gets a buf_4 pad in the first ECO pass: the framer SRAM read 2.219 ns there and 2.345 ns in the clock report (2.171 ns in pd3-route-1).
- An MSB first stage that the ECO moves more than 150 um gets a clock buffer and a reset buffer beside it. Both stages moved 1,171 and 1,175 um to wr_ptr[2].

Tap multipliers, routed and extracted before the ECO
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Path, slow corner
     - pd3-route-1
     - pd3-route-2
   * - tap 0 / 1 / 2 first stage
     - -0.751 / +0.811 / +0.359 ns
     - +1.171 / +1.276 / +1.405 ns
   * - tap 0 / 1 / 2 second stage
     - +1.015 / +1.143 / +1.333 ns
     - +1.495 / +1.654 / +2.154 ns
   * - register read path
     - +0.737 ns
     - +1.542 ns
   * - clk_dac setup before the first ECO pass
     - -0.751 ns
     - +0.115 ns

At sign-off's slow extraction the multipliers keep +1.12 to +1.44 ns (first stage) and +1.28 to +2.17 ns (second), and the worst clk_dac paths are u_interp.u_taps1's read data (+0.137 ns) and interpolator pairs (runs/reports/named_paths_pd3_route2_signoff.txt, the ten worst endpoints).

u_adc_port's clk_adc side
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - pd3-route-1
     - pd3-route-2
   * - FIFO registers' median at placement, distance to the ADC pins
     - 794 um (y 227 to 544 um)
     - 789 um (y 234 to 537 um)
   * - write pointer at placement
     - 1,226, 276 um
     - 1,226, 488 um
   * - first stages moved by the ECO
     - about 1,000 um, no buffers
     - 1,171 and 1,175 um, each with a clock and a reset buffer
   * - recovery, slow, func
     - -0.186 ns (u_msb_fall.stage1 RESET_B)
     - +0.371 ns (worst now u_interp.window_neg_q[2]; u_msb_fall.stage1 +2.376 ns typical)
   * - clock-pin slew, typical
     - 213.8 ps at u_msb.stage1
     - 98.7 ps at most (u_capture.u_ref.rdata[4])
   * - clk_adc skew, slow (clock report)
     - 0.670 ns
     - 0.617 ns (at most 0.50 ns)
   * - other clk_adc flops, slow
     - 0.855 to 1.203 ns
     - 0.822 to 1.167 ns (plan 0.11 to 1.11 ns)

The buffers beside the moved first stages close the recovery and slew misses. The clk_adc misses remain: the FIFO still places 790 um south of its pins, about half of each entry's bits across u_capture.u_fb in the gain channel (runs/tx-route-1.rst gives the same at inbound_tx), so the clk_adc tree reaches them late. A region for the FIFO was tried and dropped (run place-4); the clock report's row stays in signoff/pending.

Placement of the taps, adapt and the tap sum
--------------------------------------------

Median of each group's registers at placement (um):

.. list-table::
   :header-rows: 1

   * - Group
     - pd3-place-1
     - pd3-route-2
   * - tap 0 / 1 / 2 multiplier
     - 802, 658 / 418, 646 / 207, 552
     - 830, 624 / 391, 480 / 187, 646
   * - adapt
     - 384, 1,663
     - 374, 1,622
   * - tap sum, distance to the DAC pins
     - 920 um
     - 983 um

The gain SRAMs stand at x 956 to 1,372 um (taps 0 and 1, stacked) and 519 to 936 um (tap 2). Placement still spreads taps 1 and 2 west of the lower row, adapt sits in the north-west and the tap sum about 1 mm from the DAC port: no placement guide landed (run place-4), and the multipliers do not need one for timing. The pocket between u_interp.u_taps1 and u_capture.u_ref stays blocked (flow/place.tcl gives the reason).

Not checked
-----------

- The hand-off manifest still heads itself "inbound_tx hand-off" in the derivative's build.
- This is not a release: --release was not run.
