inbound_tx with the carry-save tap multipliers: new record
===========================================================

Run tx-route-1 built inbound_tx in a fresh checkout with an empty build folder at 8 threads: ``make signoff RUN=tx-route-1 SIGNOFF_ARGS=--record``, first on commit 6e745c7, where the finish stage stopped on one router marker after fill (FLW-0063, one Metal2 spacing marker on net13216 after a clean last ECO pass). Commit f56f21d routes the nets that such a marker names again, and the same command in the same checkout, moved to f56f21d, reused every stage to the last ECO pass by content and ran from the finish stage on (net13216 routed again, 0 markers). The whole run took 4,599 s to the stop and 2,139 s from the finish stage.

The sign-off ended **SIGNOFF PASS** at inbound_tx, 29 passed, with its 16 figures written to runs/signoff.csv in place of release 1.2's (runs/reports/signoff_tx_route1.txt). The project's checks passed 9 of 10: the clock report misses two clk_adc targets (below). The synthesized netlist's checksum without source locations is ac7b179e...26181, which the test command now compares (release 1.2's was 3329f67e...f512a).

Why a new record
----------------

The RTL change of commit 2fd5c12 keeps each tap multiplier's product in carry-save form across its first register, because run pd3-route-1 read tap 0's first stage at -0.751 ns routed before the ECO at PD_TAPS 3. It moves inbound_tx's netlist too, so inbound_tx is signed off again with its own figures. The ECO of commit 6e745c7 now repairs from the extraction with placement estimates for the nets it changes: no EST-0027 warning, and the first pass's setup repair started at -0.052 ns, the extraction's figure before the pass (route-20's started at +0.012 ns where the extraction read -0.223 ns).

Tap multipliers, routed and extracted, before the ECO
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Path, slow corner
     - release 1.2's RTL (keep-1's routed database)
     - tx-route-1
   * - tap 0 / 1 first stage
     - +0.234 / +0.585 ns
     - +0.754 / +0.850 ns
   * - tap 0 / 1 second stage
     - +0.905 / +1.462 ns
     - +1.564 / +1.660 ns
   * - register read path
     - +0.914 ns
     - +1.201 ns

(scripts/path_report.tcl on 7_route.odb with 7_route_slow.spef; the keep-1 figures come from the script as it stood at commit 17381c0, whose register names match the former RTL; runs/reports/named_paths_tx_route1_before_eco.txt.)

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - release 1.2
     - tx-route-1
   * - setup slack, slow, func
     - +0.044 ns
     - +0.085 ns
   * - hold slack, fast
     - +0.056 ns
     - +0.062 ns
   * - power / clock power at the workload
     - 17.23 / 5.98 mW
     - 17.63 / 6.30 mW
   * - clk_dac insertion, slow (clock report)
     - 2.259 to 2.676 ns
     - 2.271 to 2.644 ns
   * - clk_dac skew, slow / fast
     - 0.417 / 0.187 ns
     - 0.373 / 0.201 ns
   * - clk_adc skew / insertion, slow
     - 0.423 / 0.958 ns
     - **0.681** / 1.337 ns (skew target 0.50 ns missed)
   * - clk_bb skew / insertion, slow
     - 0.157 / 0.850 ns
     - 0.136 / 0.719 ns
   * - die area
     - 2,652,159 um2
     - 2,631,591 um2 (1,284.48 x 2,048.76 um)
   * - clk_dac flops behind gates
     - 92.3%
     - 92.4% (3,979 of 4,306)
   * - cells synthesized
     - 91,332
     - 91,504
   * - static IR drop
     - 0.134%
     - 0.121%
   * - utilization, final
     - 56.4%
     - 56.1%

At sign-off the worst setup path is u_interp.u_taps1's read data (+0.085 ns, A_DOUT[22] to rdata[22]), then adapt's accumulators and tap 0's gain update at +0.50 ns; the multipliers keep +0.80 ns (first stage) and +1.53 ns (second), the register read path +0.81 ns (runs/reports/named_paths_tx_route1_signoff.txt, sign-off's slow extraction).

Two figures are worse than release 1.2's.

- clk_adc skew 0.681 ns and the clk_adc flops other than the ADC input registers at 0.733 to 1.337 ns (plan 0.17 to 1.17 ns). Placement (5_place.odb) put about half of each FIFO entry's bits of u_adc_port 650 to 800 um south of the ADC pins, across u_capture.u_fb in the gain channel (entry 0: bits 0, 1, 3, 5, 6, 10, 11, 13 and 15 at y 990 to 1,058 um beside the pins, the other 15 at y 257 to 408 um), where release 1.2's placement (keep-1's database) kept the median of the FIFO's registers 153 um from the pins. The capture channel's east end holds the ADC and DAC pin registers, the capture logic and the FIFO, and the placer's spreading moves its overflow over the macro into the nearest free rows. The clk_adc tree then reaches the far band late. This is the derivative's clk_adc miss of run pd3-route-1, now seen at both levels; held-register anchors in the channel overflowed global routing (run place-4), so the fix must give the channel room rather than hold cells in it.
- Clock power 6.30 mW against 5.98 mW: the tree stage drives the same regions, and the clk_adc tree reaches 201 flops spread over 800 um instead of one band beside the pins. Not traced further in this run.

Open and not checked
--------------------

- The clock report's two clk_adc misses stand as a project row in signoff/pending (clock_report).
- The ECO gave the MSB synchronizers' first stages, moved 197 and 192 um, a clock and a reset buffer each (the threshold is 150 um); sign-off's clocks, slack and crossings checks pass with them.
- The mutant check (sign-off) catches 28 of 30 and 18 of 20 in control logic with the extra bench; the locked bench alone 27 of 30 and 16 of 20, which binds at a release. Survivors: 17 (u_rst_adc.stage1 stuck at 1), 19 and 93 (the write pointer's restart after rst_adc_n alone), 94 (adapt_update stuck at 1 in the step enable, equivalent because pd's error_step reaches the multipliers only in cycles without a step).
- This is not a release: its commit carries no release number, and --release was not run.
