inbound_tx_pd3: first full pass (run pd3-route-1)
==================================================

Run pd3-route-1 is the derivative's first full pass: ``make signoff_pd3 RUN=pd3-route-1`` at 8 threads in a fresh checkout of commit d4bdf29 beside the locked limits, on a build folder that held run pd3-place-1's stages (synthesis to placement, reused by content). It ran from the tree stage to the hand-off, then the whole ``signoff run signoff/inbound_tx_pd3.toml`` and the project's checks, in 7,815 s. The tree, routing, ECO, fill, GDS, views and hand-off are inbound_tx's flow unchanged: release 1.2's low-power tree, with the tap 2 gate on the south trunk.

It is not signed off. The whole sign-off run ended SIGNOFF FAIL (27 passed; failed: slack, clocks, record), since no row was open then. The failures are now rows of inbound_tx_pd3 in signoff/pending, and a second whole run of the sign-off command on the same build, with those rows, ended SIGNOFF OPEN (below).

Reports: runs/reports/signoff_pd3_route1.txt (the sign-off run), signoff_pd3_route1_open.txt (the second run, with the open rows), make_signoff_pd3_route1.txt (stage times and the project's checks), clock_report_pd3_route1.txt, named_paths_pd3_route1.txt and named_paths_full_pd3_route1.txt (scripts/path_report.tcl on the final database with sign-off's slow extraction), readback_pd3_route1.txt. Picture: doc/figures/pd3_route.png (flow/finish.tcl's picture).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - tree (cts)
     - 270 s
     - 11 clk_dac branches (9 gates, 2 ungated taps): the tap 2 gate on trunk node south_2 beside tap 1's, tap 0's on south_1; 120 + 18 pad buffers in the window rounds. Tree-stage timing, slow: clk_dac setup -0.113 ns (3 endpoints), hold +0.118 ns; fast hold +0.024 ns
   * - route
     - 1,316 s
     - 0 violations, 0 antenna nets, 254 diodes
   * - ECO, three passes on the extraction
     - 1,400 + 1,319 + 1,035 s
     - setup before the passes -0.756, -0.194, -0.282 ns (repair_timing's own figures; the first on tap 0's multiplier, the others on reset recovery); 51, 2 and 0 hold buffers; 0 routing violations after each
   * - fill, GDS, views (one corner a session), clock report, hand-off
     - 73 + 15 + 241 + 49 + 279 s
     - hand-off READBACK PASS, 19 read; clock report FAIL, 4 targets missed
   * - whole sign-off run
     - 1,498 s
     - SIGNOFF FAIL: slack, clocks, record

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's report.json)
     - pd3-route-1
     - inbound_tx, release 1.2
   * - die
     - 1,388.16 x 2,211.30 um, 3,069,638 um2
     - 1,289.76 x 2,056.32 um, 2,652,159 um2
   * - placed cells / logic cells / synthesis cells
     - 68,926 / 53,700 / 111,714 (limit 108,000 on the final count)
     - 91,332 synthesis cells
   * - utilization (cells over core)
     - 57.4%
     - 56.4%
   * - clk_dac setup, slow (func)
     - +0.004 ns, u_pd.tap[0].u_tap.burst_low_i to ii_low[22]
     - +0.044 ns, u_reg_port.acc_addr[0] to answer_rdata[29]
   * - recovery, slow (func)
     - **-0.186 ns**, u_rst_dac.stage2 to u_adc_port.u_msb_fall.stage1 RESET_B
     - met
   * - hold, fast
     - +0.059 ns
     - +0.056 ns
   * - power / clock power
     - 18.30 / 6.34 mW
     - 17.23 / 5.98 mW
   * - IR drop
     - 0.167% (2.0 mV)
     - 0.134%
   * - clock slew
     - **213.8 ps** at the typical corner on u_adc_port.u_msb.stage1 (at most 150)
     - 102.5 ps
   * - DRC, LVS, antenna, routing, electrical, crossings, equivalence, gate simulation, bench, coverage, mutants
     - pass (the SRAMs are black boxes in DRC and LVS; density not checked)
     - pass

The project's checks (scripts/signoff.sh): 9 passed, 2 failed. Passed: clock_report_bad (fails on its bad input), gated_share (93.4% of 4,933 clk_dac flops), floorplan and floorplan_final (57.4%, every item), floorplan_final_bad, scan_shift (SCAN SHIFT PASS through all eight chains of the final netlist), taps (8 SRAMs in the netlist, PD_TAPS 3 in every bench log of the sign-off run), latency (10 cycles), fourstate. Failed: the sign-off run, and the clock report.

Clock report
------------

At both corners for every gate (runs/reports/clock_report_pd3_route1.txt):

.. list-table::
   :header-rows: 1

   * - Target
     - pd3-route-1
     - Verdict
   * - clk_dac insertion, slow, all sinks (2.20 to 2.70 ns)
     - 2.171 to 2.585 ns; the framer SRAM's pin at 2.171 ns, every other SRAM pin 2.264 to 2.381 ns
     - missed
   * - clk_dac skew, slow / fast (at most 0.60 ns)
     - 0.414 / 0.157 ns
     - met
   * - clk_adc skew, slow / fast (at most 0.50 ns)
     - 0.670 / 0.381 ns
     - missed at slow
   * - clk_adc flops other than the ADC input registers (0.05 to 1.05 ns)
     - 0.855 to 1.203 ns
     - missed
   * - ADC input branch (0.45 to 0.75 ns)
     - 0.533 to 0.559 ns
     - met
   * - clk_bb skew, slow / fast
     - 0.024 / 0.022 ns
     - met
   * - clk_dac flops behind gates (at least 90%)
     - 93.4%
     - met

Gates (slow / fast insertion at the gate's clock pin): framer 1.354 / 0.572, interp 1.085 / 0.465, tap0 1.262 / 0.533, tap1 1.251 / 0.540, tap2 1.249 / 0.539, capture 1.551 / 0.651, adapt 0.965 / 0.414, fb 1.683 / 0.706, reg 1.490 / 0.625 ns. Tap 2's flops reach 2.346 to 2.489 ns and its SRAM's pin 2.344 ns.

Named paths at sign-off (DR-12, DR-13)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - placement (pd3-place-1)
     - sign-off extraction (pd3-route-1)
   * - tap 0 / 1 / 2 multiplier, first stage
     - -0.027 / +0.048 / -0.017 ns
     - +0.004 / +0.766 / +0.409 ns
   * - tap 0 / 1 / 2 multiplier, second stage
     - +0.329 / +0.610 / +0.752 ns
     - +0.763 / +1.136 / +1.393 ns
   * - index to the gain SRAM's address register, tap 0 / 1 / 2
     - +2.413 / +6.399 / +6.431 ns
     - +2.453 / +6.162 / +6.298 ns
   * - product to the tap sum, tap 0 / 1 / 2
     - +2.597 / +2.336 / +2.322 ns
     - +2.480 / +2.247 / +2.356 ns
   * - register read, u_reg_port.acc_addr to answer_rdata
     - +0.910 ns
     - +0.324 ns (release 1.2: +0.044 ns)

DR-12: tap 0's multiplier is the clk_dac setup path that binds. Routed and extracted it read -0.756 ns before the ECO (0.73 ns worse than at placement), and the ECO's three passes brought it to +0.004 ns; the second stage of the same tap keeps +0.76 ns. Taps 1 and 2 keep +0.41 ns and more. The first placement therefore decides for balancing the partial products between the two stages, in the RTL and without a latency stage: the miss is the same in tap 0 and tap 2 at placement and in inbound_tx's tap 0 (-0.008 ns at release 1.2's placement), so it comes from the first stage's depth and not from crowding. The change moves inbound_tx's netlist as well, so it comes with a run of inbound_tx.

DR-13: the register read path keeps +0.324 ns at sign-off, 0.28 ns more than in release 1.2, so the wider die did not cost the margin the review feared; it is no longer the worst path.

The verdict with the open rows
------------------------------

The three rows of inbound_tx_pd3 (commit 54dac9a) were then added to signoff/pending, and ``signoff run signoff/inbound_tx_pd3.toml`` ran again, whole, on the same build (1,581 s): SIGNOFF OPEN inbound_tx_pd3, 27 passed; open: slack, clocks, record; every figure as in the first run (runs/reports/signoff_pd3_route1_open.txt). Nothing failed outside the rows.

Open rows and how each will be closed
-------------------------------------

- inbound_tx_pd3:slack:recovery/func/slow_1p08V_125C, -0.186 ns, and inbound_tx_pd3:clocks:slew/*/typ_1p20V_25C, 213.8 ps on one pin. Both are the MSB synchronizers' first stages, u_adc_port.u_msb.stage1 and u_msb_fall.stage1. The ECO's first pass moves them to the MSB's flop u_adc_port.wr_ptr[2], so that their 1.0 ns data bound holds. Placement put that flop at 1237, 282 um, 820 um south of the ADC pins, so the moved stages stand 1,000 um from the fb leaf that clocks them (clkbuf_own_0_135 at 683, 1159 um) and from the reset tree, whose last buffer (wire26740, sg13g2_buf_1) reaches them at 1.43 ns of slew. To close: keep u_adc_port's clk_adc side (the FIFO entries and the write pointer) in the capture channel beside the ADC pins, as in inbound_tx, by a placement region; and let the ECO's move give the stages a clock pad and a reset buffer beside them.
- clock_report_pd3 (a project row): the framer SRAM pin at 2.171 ns, and clk_adc skew 0.670 ns with the rest of clk_adc up to 1.203 ns. u_adc_port's clk_adc flops spread 830 um down the east edge (y 265 to 1,092 um), so the farthest band of the clk_adc tree arrives late; the same placement region closes it. The framer SRAM stands in the north-west corner, 700 um west and 670 um north of its gate, and its pin reads 2.171 ns routed, 0.07 ns under the floor of the tree stage's SRAM window (2.24 ns): a pad sized on the routed wire, or the framer gate nearer the SRAM.
- inbound_tx_pd3:record: the figures are recorded at the run that closes the derivative.

What else the first pass showed must change to close
----------------------------------------------------

- the tap multipliers' first stage, balanced against the second (above); the worst path has +0.004 ns only through the ECO;
- placement guides: the multipliers of taps 1 and 2 spread west of the lower gain row (runs/pd3-place-1.rst), adapt sits in the north-west, and the tap sum 860 um from the DAC port; a region for each tap in front of its own SRAM and for adapt between the gain rows and the capture pair follows the plan;
- the derivative's die area is not yet bounded in its limits: this pass gives 1,388.16 x 2,211.30 um (3.07 mm2) from 53% starting utilization, and 57.4% at the end;
- the hand-off manifest still heads itself "inbound_tx hand-off" for the derivative's build (its run, commit and hashes are the derivative's).

Not checked
-----------

The kit's extra DRC rules and density were not run, the SRAMs are black boxes in DRC and LVS, and glitch power is left out (sign-off's notes). The release bars (``--release``) were not run, since the derivative is not signed off. The hand-off views were read back but not used by a top level.
