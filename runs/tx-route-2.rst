inbound_tx with the ADC FIFO anchor
===================================

Run tx-route-2 built inbound_tx in a fresh checkout of commit 010d6a4 (the flow of ef1b782: the wider capture channel and the ADC FIFO anchor of run place-5, trial D, plus the pin-table script) with an empty build folder at 8 threads: ``make signoff RUN=tx-route-2 SIGNOFF_ARGS=--record``. It took 7,224 s, niced below the release runs for its first hour:

- synthesis 53 s, placement 347 s, tree 271 s, routing 1,649 s;
- ECO passes 874, 1,229 and 800 s;
- sign-off 1,109 s.

Verdict
-------

**SIGNOFF FAIL** at inbound_tx: 27 passed, slack and electrical failed (runs/reports/make_signoff_tx_route2.txt).

- Setup at the slow corner: -1.701 ns, with 9 of 10,342 endpoints missing. Eight are u_interp.pair_i[3][9] to [16] from u_interp.window_neg_i[7]; the ninth is u_taps1's rdata[22] at -0.001 ns.
- Capacitance: fanout17421 (sg13g2_buf_1) drives 316.6 fF on that path, against 300 fF.

Because the run failed, the 16 figures that ``--record`` wrote to runs/signoff.csv in its own checkout were not taken in. runs/signoff.csv keeps tx-route-1's, which release 2.0 compared.

The project's checks passed 8 of 10: sign-off, and the clock report (below). Hold is +0.058 ns and recovery +0.964 ns. Power is 17.42 mW, with 6.20 mW in the clock network (6.30 mW in release 2.0), and IR drop is 0.124%.

Clock report, against release 2.0
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - release-2.0 (tx-route-1's database)
     - tx-route-2
     - Target
   * - clk_adc skew, slow / fast
     - 0.681 / 0.409 ns
     - 0.195 / 0.100 ns
     - at most 0.50 ns
   * - ADC input registers / other clk_adc flops
     - 0.656 to 0.681 / 0.733 to 1.337 ns
     - 0.537 to 0.576 / 0.601 to 0.731 ns
     - plan: input branch + 0.06 to 1.06 ns
   * - clk_dac insertion
     - 2.271 to 2.644 ns
     - **2.262 to 2.730 ns, missed**
     - 2.2 to 2.7 ns
   * - clk_dac skew, slow / fast
     - 0.373 / 0.201 ns
     - 0.468 / 0.218 ns
     - at most 0.6 ns
   * - clk_bb skew, slow
     - 0.136 ns
     - 0.023 ns
     - at most 0.5 ns

The clk_adc targets are met, as at inbound_tx_pd3 (run pd3-route-3). The clock report now misses the clk_dac ceiling instead, in the feedback region: its 58 flops reach 2.730 ns, 2.642 ns in release 2.0 (runs/reports/clock_report_tx_route2.txt).

The setup miss
--------------

.. list-table::
   :header-rows: 1

   * - clk_dac setup, slow corner, on the flow's extraction
     - tx-route-1
     - tx-route-2
   * - routed, before the first ECO pass
     - -0.052 ns
     - -0.318 ns
   * - before the second pass
     - +0.092 ns
     - -0.108 ns
   * - before the third, last pass
     - +0.085 ns
     - -2.701 ns
   * - at sign-off
     - +0.085 ns
     - -1.701 ns

The second pass read -0.036 ns on its own estimate after its repair, and its new routes then brought -2.701 ns (runs/reports/eco_tx_route2.txt). The last pass, which mends only what misses a limit, brought it to -1.701 ns.

The path starts at window_neg_i[7], a wide select of the interpolator's pair adders, and runs through its fanout buffers. place14992, place14991 (sg13g2_buf_2) and fanout17421 / fanout17638 (sg13g2_buf_1 and buf_2) all stand at about x 805, y 1,450 um, south of u_interp.u_taps1. fanout17421 and fanout17638 take 1.666 and 1.353 ns. The adder cone then ends north of the macro, at y 1,750 um.

This is the same class of path as pd3-route-3's miss, and the plan's notes already list it: interpolator adder stages placed south of u_taps1 while their inputs and outputs lie in the channel north of it. The wider capture channel moved u_capture.u_ref 79 um north and narrowed the open logic between it and u_taps1 from 243 to 164 um.

Named paths at sign-off are in runs/reports/named_paths_tx_route2_signoff.txt:

- the register read path keeps +1.190 ns;
- the tap multipliers keep +0.771 to +0.995 ns in their first stage and +1.609 to +1.813 ns in their second;
- the u_taps1 read data reads -0.001 ns at rdata[22] against sign-off's extraction.

What follows
------------

Commit 7acbb9b takes the floorplan and placement back to release 2.0's, with the change kept in the history (ef1b782).

The last pass was run again once on this run's second-pass database, in a scratch copy of the flow with the weak-driver step let into the last pass. It read -2.701 ns before its repair, as the stage had, and reported "weak drivers on failing setup paths: 0". That step as written therefore does not reach these paths at that point. The pass was stopped before its detailed route, and why the step found no driver was not traced.

Not checked here: a last ECO pass that strengthens these drivers by name, routed; where the pair cones land with the channel grown the other way.
