Placement with the carry-save tap multipliers, and placement guides tried
=========================================================================

Run place-4 placed the synthesis of commit 2fd5c12 (tap multipliers in carry-save form across their first register) at both levels, ``make place`` and ``make place LEVEL=inbound_tx_pd3`` at 8 threads, first with the committed flow and then with four kinds of placement guide written into a working copy of flow/place.tcl. No guide landed: each one stalled the placer or overflowed global routing, and commit 6e745c7 places as before. The named paths come from scripts/path_report.tcl on each 5_place.odb with the placement estimate at the slow corner.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - inbound_tx (keep-1)
     - inbound_tx (place-4)
     - inbound_tx_pd3 (pd3-synth-1)
     - inbound_tx_pd3 (place-4)
   * - Cells with ABC buffers
     - 91,339
     - 91,511
     - 111,722
     - 113,250
   * - Flops
     - 4,840
     - 4,920
     - 5,547
     - 5,666
   * - Cell area with macros
     - 1,810,547 um2
     - 1,759,896 um2
     - 2,141,082 um2
     - 2,108,897 um2
   * - Die from 53% starting utilization
     - 1,289.76 x 2,056.32 um
     - 1,284.48 x 2,048.76 um (2,631,643 um2)
     - 1,388.16 x 2,211.30 um
     - 1,382.40 x 2,203.74 um (3,046,450 um2)

Each tap keeps about 40 more flops (the sum and carry vectors are wider than the two byte products) and loses about 16,000 um2 of logic, since no stage holds two carry-propagate adders in a row. Both outlines stay inside their die-area goals (at most 2,660,000 um2, and 2,900,000 to 3,130,000 um2).

Tap multipliers, placed, before the ECO
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - inbound_tx, release 1.2's placement
     - inbound_tx, place-4
     - inbound_tx_pd3, pd3-place-1
     - inbound_tx_pd3, place-4
   * - tap 0 / 1 / 2 first stage
     - -0.008 / +0.149 ns
     - +0.982 / +0.984 ns
     - -0.027 / +0.048 / -0.017 ns
     - +1.043 / +0.967 / +1.245 ns
   * - tap 0 / 1 / 2 second stage
     - +0.376 / +1.065 ns
     - +1.166 / +1.183 ns
     - +0.329 / +0.610 / +0.752 ns
     - +1.508 / +1.600 / +1.753 ns
   * - register read path
     - +0.986 ns
     - +1.503 ns
     - +0.910 ns
     - +1.414 ns
   * - clk_dac WNS at placement
     - -0.008 ns
     - -0.052 ns (u_adapt.acc[411], 2 endpoints)
     - -0.027 ns
     - +0.399 ns (u_pd.tap[0].u_tap.gain_new[25])

The first stage now ends in the carry-save tree's last compressor and the second in one 16-bit adder per half, so both keep about 1 ns at placement. At inbound_tx the worst endpoints are adapt's accumulators, 0.05 ns short, inside the 0.41 ns that placement may miss by. Global routing at inbound_tx: 25.54% of the capacity with no overflow, against 25.39% on release 1.2's placement.

Guides tried
------------

.. list-table::
   :header-rows: 1

   * - Guide
     - Result
   * - Exclusive fences (odb regions with groups) for u_adc_port's clk_adc side, each tap's multiplier, adapt and the tap sum, each a group's registers and the logic that feeds them alone, at 65% and then 50% of each fence
     - inbound_tx_pd3: the groups' overflow stayed at 1.00 to 1.57 for 350 iterations while the rest converged; at 65% the placer stopped on GPL-0307 (divergence), at 50% it was stopped by hand
   * - The same boxes as anchors: each group's registers spread over its box and held through global placement, freed before stitching
     - inbound_tx: global routing at 38.13% of the capacity with 3,106 overflow (25.54% and none without), clk_dac -0.014 ns
   * - Anchor for u_adc_port's clk_adc write side alone, at the east end of the capture channel
     - inbound_tx 27.39% and 2,021 overflow; inbound_tx_pd3 27.64% and 2,656 overflow
   * - The same with the FIFO's read multiplexer and read registers in the box
     - both levels still in global routing's extra iterations (21 and 15 of 50) when stopped

The overflow lay over the capture pair and in the channel between them (x 900 to 1,200 um, y 800 to 1,200 um at inbound_tx), where the held registers pulled logic into a channel about 100 um high that already carries the DAC path and the capture logic. The fences did not move at all, so the gain channel could not be judged with them: the three multipliers' registers and cones are about 69,000 um2 each, and the east column in front of the two stacked gain SRAMs holds 147,000 um2, so two of them cannot both stand in front of their own SRAM at any density the placer accepts.

What stands instead
-------------------

- The tap multipliers close on the RTL change alone, with about 1 ns at placement in both stages at both levels.
- u_adc_port's clk_adc side places freely. The ECO's move of the MSB synchronizers' first stages now gives a stage moved more than 150 um a clock buffer and a reset buffer beside it, which is what the recovery (-0.186 ns) and clock-slew (213.8 ps) misses of run pd3-route-1 came from. The clk_adc skew and insertion of the clock report follow wherever placement puts the FIFO, and are read at the routed run.
- The pocket between u_interp.u_taps1 and u_capture.u_ref stays blocked, for the reason given in flow/place.tcl: its facing edges carry no pins, and logic in it reaches its neighbours only round a macro's end.

Not checked here: the placed clk_adc spread with the new netlist (read at the routed runs), and any guide narrower than the ones above.
