inbound_tx_pd3 with the ADC FIFO anchor
=======================================

Run pd3-route-3 built inbound_tx_pd3 in a fresh checkout of commit ef1b782 with an empty build folder at 8 threads: ``make signoff_pd3 RUN=pd3-route-3 SIGNOFF_ARGS=--record``. Commit ef1b782 carries the wider capture channel and the ADC FIFO anchor of run place-5 (trial D). The run was niced below the release runs for its first two hours and took 9,882 s. Its stage times:

- synthesis 71 s, placement 390 s, tree 288 s, routing 2,148 s;
- ECO passes 1,490, 1,490 and 1,168 s;
- sign-off 1,761 s.

Verdict
-------

**SIGNOFF FAIL** at inbound_tx_pd3: 28 passed, and slack failed (35 of 36 items). One endpoint misses setup at the slow corner by 0.130 ns: u_interp.u_taps1.rdata[48] to u_interp.pair_i[3][15]. Because the run failed, its 16 figures, which ``--record`` wrote to runs/signoff.csv in its own checkout, were not taken into the repository. runs/signoff.csv keeps pd3-route-2's figures, which release 2.0 compared.

The project's checks passed 10 of 11, the failure being sign-off's verdict. **The clock report passed every target** (runs/reports/clock_report_pd3_route3.txt).

The sign-off output is runs/reports/make_signoff_pd3_route3.txt, the ECO passes' summaries runs/reports/eco_pd3_route3.txt, and the named paths at sign-off runs/reports/named_paths_pd3_route3_signoff.txt.

clk_adc, against release 2.0
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - release-2.0-pd3 (pd3-route-2's database)
     - pd3-route-3
     - Target
   * - clk_adc skew, slow / fast
     - 0.617 / 0.357 ns
     - 0.180 / 0.091 ns
     - at most 0.50 ns
   * - ADC input registers
     - 0.549 to 0.662 ns
     - 0.537 to 0.585 ns
     - plan 0.45 to 0.75 ns
   * - Other clk_adc flops
     - 0.822 to 1.167 ns
     - 0.611 to 0.718 ns
     - plan: input branch + 0.06 to 1.06 ns
   * - clk_dac insertion / skew slow, fast
     - 2.273 to 2.690 ns / 0.417, 0.199 ns
     - 2.250 to 2.624 ns / 0.374, 0.155 ns
     - 2.2 to 2.7 ns / 0.6 ns
   * - clk_bb skew, slow
     - 0.122 ns
     - 0.027 ns
     - at most 0.50 ns
   * - MSB first stages moved by the ECO
     - 1,171 and 1,175 um
     - 681 and 670 um
     -
   * - Recovery, slow corner
     - +0.371 ns
     - +0.694 ns
     - 0

The anchor does what run place-5 showed at placement. The FIFO stands in front of the ADC pins, and the clk_adc tree reaches it early.

The setup miss
--------------

.. list-table::
   :header-rows: 1

   * - clk_dac setup, slow corner, on the flow's extraction
     - pd3-route-2
     - pd3-route-3
   * - routed, before the first ECO pass
     - +0.115 ns
     - -0.875 ns
   * - before the second pass
     - +0.101 ns
     - -0.187 ns
   * - before the third, last pass
     - +0.126 ns
     - -0.824 ns
   * - at sign-off
     - +0.137 ns
     - -0.130 ns

Each pass's repair read its misses as mended on its own estimate: -0.100 to +0.063 ns in the first pass, +0.022 ns in the second and +0.017 ns in the third. The routes that each pass lays again then brought them back.

The failing path runs from u_taps1's read-data flop, north of u_interp.u_taps1, into an adder cone placed south of it, and back north to pair_i[3][15]. Two single-strength drivers carry it round the macro:

- the inverter _109642_ (sg13g2_inv_1), 0.229 pF, 1.44 ns of slew, 1.292 ns;
- the buffer place13199 (sg13g2_buf_2), 0.249 pF, 0.609 ns.

Behind place13199 stand three capacitance buffers, one from each ECO pass, which add another 0.741 ns. The last pass mends only what misses a limit, and it leaves out the weak-driver step that would have strengthened both drivers.

Both drivers were swapped to sg13g2_inv_4 and sg13g2_buf_8 in an OpenROAD session on the final database with sign-off's slow extraction, with the wires unchanged. The endpoint then read +0.415 ns. That is an estimate with the routes kept: no ECO was run with the swap, and it is not part of any flow here.

The tap multipliers also lost margin at sign-off: first stage +0.492 / +0.969 / +0.392 ns for taps 0 / 1 / 2, against +1.123 / +1.249 / +1.437 ns in release 2.0.

What follows
------------

Commit 7acbb9b takes the floorplan and placement back to those of release 2.0. The flow on the main branch is then again the one that release 2.0 signed off. ef1b782 stays in the history for the next attempt, which needs two things beside it:

- a way to keep the interpolator's pair cones on one side of u_taps1;
- a last ECO pass that strengthens a weak driver on a failing path. The present weak-driver step, let into the last pass at inbound_tx, found none (runs/tx-route-2.rst).

Not checked here: the ECO with the two swaps, routed and signed off; the cause of the tap multipliers' lost margin.
