Gaps without pins closed, interpolator channel widened
======================================================

Run place-6 placed both levels from the synthesis of release 2.0 (same RTL, synthesized again in the run's own build folder) with the floorplan and placement of commit e0063eb, at 4 threads: ``make place NUM_CORES=4`` and ``make place LEVEL=inbound_tx_pd3 NUM_CORES=4``, then ``make cts`` at each level. The routed runs at 8 threads (tx-route-3 and pd3-route-4, commit d182fd4) placed again and read the same figures in every row below that they measure. Figures come from scripts/place_report.tcl on each 5_place.odb (runs/reports/place_report_place6.txt and place_report_pd3_place6.txt) with the placement estimate (slow corner), from the stage's global-route estimate (reports/place.txt) and from the floorplan check.

The cause
---------

Trial D of run place-5 (the capture channel sized for the ports' logic, the ADC FIFO held in it) moved u_capture.u_ref 79 um north. The gap between u_ref and u_interp.u_taps1 carries no pin on either facing edge, since the kit's SRAMs have their pins on the bottom edge in R0 and on the top edge in MX. That gap is blocked for logic, so it was 165 um of unused core at inbound_tx and 236 um at inbound_tx_pd3. The interpolator channel above u_taps1 had been sized for its logic spread over the whole core width (130.0 and 126.5 um), while the logic stands over the tap SRAMs' width of 774.7 um, where it needs about 200 um. About 290 of the interpolator's 550 registers and the adder stages between them were placed south of u_taps1, and routed nets from window_neg_i[7] to pair_i[3] ran round its west end (run tx-route-2).

The fix
-------

Edges that face each other without a pin now stand at their two keep-outs, 20 um apart. u_taps1 stands one gap above u_ref, and the interpolator channel takes the rest of the north band. The gap between the upper gain row and u_capture.u_fb closes the same way, and the gain channel takes that height. The die is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure (placement estimate, slow corner)
     - inbound_tx: release 2.0 / trial D / place-6
     - inbound_tx_pd3: release 2.0 / trial D / place-6
   * - Interpolator channel
     - 128.5 / 128.5 / 273.6 um
     - 126.5 / 126.5 / 341.6 um
   * - Gain channel
     - 287.5 / 287.5 / 353.3 um
     - 373.7 / 373.7 / 432.7 um
   * - Interpolator registers south of u_taps1 (of 550)
     - 293 / 294 / 24
     - 293 / 294 / 7
   * - Cells south of u_taps1 on cones between interpolator registers or SRAMs north of it
     - 0 / 203 / 0
     - 24 / 293 / 12
   * - Worst setup into u_interp.pair_i
     - +1.514 / +1.316 / +1.406 ns
     - +1.509 / +1.212 / +1.806 ns
   * - Worst setup into u_interp.pair_q
     - +1.433 / +1.334 / +1.496 ns
     - +1.554 / +0.856 / +1.868 ns
   * - ADC FIFO median distance from the ADC pins
     - 706 / 254 / 254 um
     - 796 / 253 / 253 um
   * - Global route: share of capacity, overflow
     - 25.54% / 26.57% / 25.37%, 0
     - 25.86% / 26.67% / 27.50%, 0
   * - clk_dac setup at placement
     - -0.052 / +0.198 / +0.035 ns
     - +0.399 / -0.019 / +0.222 ns

The release 2.0 column reads 0 cones south at inbound_tx because there the registers at both ends of those cones lay south of u_taps1 as well. The worst clk_dac endpoints at placement are u_adapt's accumulators (acc[409] at inbound_tx), as in runs place-4 and place-5.

The floorplan check passes at both levels with the pinless gaps at 20.3 um ("gain band 20.3 um below the capture pair, at least 20.0 um" and "interpolator pair 20.3 um above the capture pair, at least 20.0 um"). Its bad case, u_taps1 turned to R0, still fails.

Tree stage
----------

``make cts`` on the same placements read clk_dac setup +0.112 ns at inbound_tx and +0.042 ns at inbound_tx_pd3 at the slow corner, with hold met at both corners (+0.026 and +0.028 ns at the fast corner). At inbound_tx the tree's estimate put the feedback branch at 2.405 to 2.506 ns, the ADC input branch at 0.539 to 0.572 ns and the rest of clk_adc at 0.614 to 0.724 ns (logs/cts.log).

Not checked here: detailed routing, extraction and sign-off of this placement, and the tap multipliers' and tap sum's positions.
