Placement of the ADC FIFO: capture channel and anchor
======================================================

Run place-5 placed the synthesis of runs tx-route-1 and pd3-route-2 (the RTL of commit 2fd5c12, reused by content) at both levels at 8 threads, ``make place`` and ``make place LEVEL=inbound_tx_pd3``, with four floorplan and placement changes written into working copies of flow/floorplan.tcl and flow/place.tcl. Trial D landed in commit ef1b782. Figures come from each 5_place.odb: register positions read by an OpenROAD script over the database (median and range of each group's flops, distance as |dx| + |dy| from the mean ADC pin), the stage's global-route estimate (flow/place.tcl, reports/place.txt) and its clk_dac setup figure at the slow corner with placement parasitics (reports/func_timing.txt).

The cause
---------

Both routed runs missed the project clock report's clk_adc skew, 0.681 ns at inbound_tx (tx-route-1) and 0.617 ns at inbound_tx_pd3 (pd3-route-2), against 0.50 ns. The late clk_adc flops are u_adc_port's FIFO, 195 registers: the write pointer and eight entries of 24 bits. At placement, about half of each entry lay in the gain channel south of u_capture.u_fb, 650 to 800 um from the ADC pins. The FIFO moves in whole bit columns. At inbound_tx_pd3 with trial A, bits 1, 2, 4, 5, 8, 10 to 12, 16 and 18 to 21 and 23 lay south with their read multiplexers, and the other bits lay north. A bit column reaches the rest of the design through only three nets: the held ADC input register's output, the read multiplexer's output to fb_i or fb_q, and the shared pointer decodes. Nothing pulls it south, so the density push of an over-full east end carried it across the macro. The capture channel had been sized for its logic spread over the whole core width (129.2 um). Yet the ports' registers and logic stand at its east end, between the two capture macros, which are open only to the west. In run place-4, holding the FIFO there overflowed global routing (2,021 and 2,656) because the channel was too narrow.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - inbound_tx
     - inbound_tx_pd3
   * - Baseline: tx-route-1 and pd3-route-2 (capture channel 129.2 and 125.7 um, FIFO placed freely)
     - FIFO median 779 um from the ADC pins, entries at y 230 to 1,058 um; 25.54% of routing capacity, no overflow; clk_dac -0.052 ns (2 endpoints)
     - 789 um, the whole FIFO at y 234 to 537 um in the gain channel; 25.86%, no overflow; clk_dac +0.399 ns
   * - A: capture channel sized for the ADC and DAC ports' logic over the capture macros' width (43,679 and 45,548 um2: 210.6 and 218.8 um) and grown north of the mid-point, FIFO free
     - 313 um, every entry at y 982 to 1,141 um, inside the channel; 25.81%, no overflow
     - 650 um, half of the bit columns still in the gain channel (y 230 to 1,202 um); 26.26%, no overflow
   * - B: A, with the FIFO's registers starting global placement's spreading in the channel after its initial placement, not held
     - 301 um, in the channel; 26.02%, no overflow; clk_dac -0.014 ns (3 endpoints)
     - 656 um, the same bit columns south as in A; 26.50%, no overflow; clk_dac +0.153 ns
   * - C: A, with a blockage over the gain channel's east end (x 955.7 to 1,372.3 um, y 212.7 to 564.6 um) during global placement only (inbound_tx_pd3 only)
     - not run
     - 326 um, in the channel; 25.71%, no overflow; but clk_dac -0.061 ns (6 endpoints), tap 0's multiplier pushed north of its SRAM (median y 945 um, up to 1,580 um) and the tap sum 1,142 um from the DAC pins (983 um in the baseline)
   * - D (landed): A, with the 195 registers held in the channel's east end below the mid-point (from the feedback macro's keep-out to the mid-point, from its west keep-out to 20 um inside the core's east edge) through global placement and freed before scan stitching
     - 253 um, every entry at y 971 to 1,020 um; 26.57%, no overflow; clk_dac +0.198 ns (no failing endpoint)
     - 251 um, every entry at y 1,050 to 1,096 um; 26.67%, no overflow; clk_dac -0.019 ns (2 endpoints, u_adapt.acc[349] and acc[441])

Trial C was dropped because it moves tap 0's multiplier away from the SRAM that its pins face. Trial D keeps the die (1,284.48 x 2,048.76 um and 1,382.40 x 2,203.74 um, utilization binding at both levels) and passes the floorplan check at inbound_tx_pd3 (``make check_floorplan``, "capture channel 218.8 um around the east mid-point"). With it, the other groups at inbound_tx_pd3 read: tap 0 / 1 / 2 multiplier medians at x 881, 398 and 203 um (baseline 830, 391 and 187); the tap sum 821 um from the DAC pins (983); adapt's median at y 1,610 um (1,622). At inbound_tx: the tap sum is 1,458 um from the DAC pins (1,487), and the standard cells total 51,527 and 726,644 um2 (51,587 and 727,407 um2). The clk_dac misses at placement are adapt's accumulators, inside the 0.41 ns that placement may miss by, as in place-4.

What this run does not show
---------------------------

The clk_adc skew and insertion are read only on a routed database with the tree. Runs tx-route-2 and pd3-route-3 took trial D through sign-off. The clk_adc targets were met at both levels (skew 0.195 and 0.180 ns), but setup into u_interp.pair_i[3] failed (-1.701 and -0.130 ns), and commit 7acbb9b took the change back (runs/tx-route-2.rst, runs/pd3-route-3.rst). The interpolator's setup at placement (clk_dac +0.198 and -0.019 ns) did not show this. The MSB synchronizers' first stages are clk_dac and clk_fb flops, not part of the anchor; they still place about 650 um west of the ADC pins, and the ECO's move with its own clock and reset buffers handles them as in pd3-route-2. Trial A's clk_dac slack was not kept, because trial B's run overwrote its reports in the same working folder.
