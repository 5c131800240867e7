inbound_tx with the pinless gaps closed
=======================================

Run tx-route-3 built inbound_tx in a fresh checkout with an empty build folder at 8 threads, ``make signoff RUN=tx-route-3 SIGNOFF_ARGS=--record``. It carries the floorplan of run place-6 (the capture channel of trial D with the ADC FIFO held in it, and the east column's gaps without pins closed to the macros' keep-outs), the ECO of run eco-4 and the tree stage's move of the MSB first stages.

The run started at commit d182fd4 and was taken from its ECO stage three more times, each time at a later commit of the ECO alone, after the stage before had shown a fault. The stages up to the extraction of the routes were reused by content each time, and their inputs are the same at every one of these commits, so the run stands for commit 2c31f1c throughout. Its figures were recorded (runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - ECO at commit
     - What it showed
     - What followed
   * - 9de2997 (d182fd4 with the early-leaf step reading a flop behind an inverter from its falling edge)
     - The first pass read +0.186 ns at its start and +0.113 ns routed, while it mended hold from -0.023 to +0.037 ns. Judged on the slack itself, it handed its input back, hold miss and all.
     - ed2c6d5: a pass hands on routes that leave no larger setup miss than its start's.
   * - ed2c6d5
     - The three passes read +0.113, +0.095 and +0.102 ns routed, hold +0.064 ns. The clock report missed u_capture.u_fb's clock pin at 2.191 ns (one ECO pad from 2.080 ns). Sign-off failed on recovery alone: -0.103 ns from u_rst_dac.stage2 into five tap product registers. The first pass's fanout buffers on the clk_dac reset (two buf_2 in series, +0.82 ns) had taken recovery from +0.908 to +0.057 ns, which the passes' readings did not show, and the last pass's routes took it under 0.
     - b64c3d0: as many SRAM clock pads as bring a pin to 2.26 ns; an SRAM read register far from its pin moves to it. 2c31f1c: the reset group's recovery and removal count in every reading and judgement.
   * - 2c31f1c
     - SIGNOFF PASS.
     - Figures recorded.

The run took 1,644 s to route at 8 threads beside run pd3-route-4. From its last restart, ``make signoff`` took 4,655 s: the ECO passes 1,035, 775 and 835 s, then finish, views, clock report and hand-off, and the sign-off with the project's checks 1,419 s.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS inbound_tx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   13 passed, 0 failed   (project checks: signoff, clock_report, clock_report_bad, msb_offset,
                          msb_offset_bad, gated_share, floorplan, floorplan_final, floorplan_final_bad,
                          eco_passes, scan_shift, latency, fourstate)

The whole output is in runs/reports/make_signoff_tx_route3.txt.

ECO passes
----------

From scripts/eco_passes.py (runs/reports/eco_passes_tx_route3.txt). Each slack is the worst over every clock and the reset group at both corners, on the flow's extraction.

.. code-block:: text

   pass        start  estimate   routed     hold  verdict
   7_eco       0.186     0.070    0.061    0.052  handed on
   7_eco2      0.061     0.061    0.064    0.049  handed on
   7_eco3      0.064     0.064    0.015    0.059  handed on

The first pass padded twenty early clk_dac leaves and gave seven pads to four early SRAM clock pins, u_capture.u_fb two from 2.080 ns. The weak-driver step found two drivers in the first pass and none on a failing path after it, and no read register stood far from its pin.

Figures against release 2.0 and release 1.2
-------------------------------------------

Sign-off's figures (runs/signoff.csv, runs/reports/make_signoff_tx_route3.txt); the clock figures are the project's clock report on sign-off's extraction (runs/reports/clock_report_tx_route3.txt); release 2.0's and 1.2's come from runs/release-2.0.rst.

.. list-table::
   :header-rows: 1

   * - Figure
     - tx-route-3
     - release 2.0
     - release 1.2
   * - Setup, slow corner (worst path)
     - +0.015 ns (recovery, u_rst_dac.stage2 to u_pd.tap[1].u_tap.prod_q_high[2]); clk_dac data paths +0.130 ns (u_interp.x_q[3] to u_pd.mag_max[3])
     - +0.085 ns (u_interp.u_taps1 A_DOUT[22] to rdata[22])
     - +0.044 ns
   * - Hold, fast corner
     - +0.065 ns
     - +0.062 ns
     - +0.056 ns
   * - Recovery, slow corner
     - +0.015 ns
     - +0.819 ns
     - not in its record
   * - Power / clock network
     - 17.47 / 6.41 mW
     - 17.63 / 6.30 mW
     - 17.23 / 5.98 mW
   * - clk_dac insertion slow / skew slow, fast
     - 2.260 to 2.561 ns / 0.301, 0.186 ns
     - 2.271 to 2.644 ns / 0.373, 0.201 ns
     - 2.259 to 2.676 ns / 0.417, 0.187 ns
   * - clk_adc insertion slow, fast / skew slow, fast
     - 0.537 to 0.721, 0.227 to 0.323 ns / 0.184, 0.097 ns
     - 0.656 to 1.337 ns slow / 0.681 (missed), 0.409 ns
     - 0.535 to 0.958 ns slow / 0.423, 0.188 ns
   * - clk_bb insertion slow, fast / skew slow, fast
     - 0.578 to 0.702, 0.238 to 0.294 ns / 0.123, 0.056 ns
     - 0.583 to 0.719 ns slow / 0.136, 0.062 ns
     - 0.693 to 0.850 ns slow / 0.157, 0.075 ns
   * - clk_dac flops behind gates
     - 92.4% (3,979 of 4,306)
     - 92.4%
     - 92.3%
   * - Die
     - 2,631,591 um2
     - 2,631,591 um2
     - 2,652,159 um2
   * - Cells (sign-off's synth_cells)
     - 91,504
     - 91,504
     - 91,504 (its own netlist)
   * - Standard-cell area / wire
     - 765,733 um2 / 3.018 m
     - 768,658 um2 / 3.041 m
     -
   * - Static IR drop, worse rail
     - 0.126% (1.51 mV)
     - 0.121%
     - 0.134%

Two figures are worse than release 2.0's:

- Clock power, 6.41 against 6.30 mW, although the clk_adc flops now stand within 471 um of the ADC pins. The tree stage put 353 balance pads against release 2.0's 209, since the branches reach their sinks sooner in the new floorplan, and the first ECO pass added 50 clock pads against 2 (twenty early leaves and seven SRAM pads), since the routed tree came out up to 0.1 ns earlier than its estimate. Each pad is a buf_4 switching every cycle.
- Recovery, +0.015 against +0.819 ns. The clk_dac reset reaches the tap product registers through a chain of thirteen buf_1 that placement's repair built, about 5.6 ns of the 7.1 ns path. The first ECO pass split the chain's driver for fanout and added 0.82 ns, and the later passes' readings, which now count recovery, held it above 0.

The clk_adc tree
----------------

Read from the final database on the flow's extraction, which the clock report shows equal to sign-off's for these sinks. The rest of clk_adc hangs on three band taps that one buf_16 at the pin (tap_adc_rest) drives over 290 um of wire, with 0.063 ns of slew at the band taps' inputs.

.. list-table::
   :header-rows: 1

   * - Branch
     - Tap at (um)
     - From the pin, routed / Manhattan (um)
     - Flops
     - Slow
     - Fast
   * - ADC input registers (tap_adc_inputs)
     - 1238.2, 1007.4
     - 53.2 / 61.5
     - 25
     - 0.537 to 0.576 ns
     - 0.227 to 0.243 ns
   * - rest, band 0
     - 1084.6, 980.9
     - 307.9 / 241.6
     - 67
     - 0.702 to 0.721 ns
     - 0.308 to 0.323 ns
   * - rest, band 1
     - 1051.0, 996.0
     - 258.7 / 260.1
     - 67
     - 0.695 to 0.715 ns
     - 0.302 to 0.316 ns
   * - rest, band 2
     - 1051.0, 1018.7
     - 235.6 / 237.4
     - 67
     - 0.612 to 0.637 ns
     - 0.269 to 0.280 ns

The rest's latest flop is 0.145 ns after the input branch's latest, against the 0.5 ns that skew allows, so the one buf_16 gives the rest the drive it needs and nothing was changed there. The ADC input registers keep +0.48 ns of hold against the 0.8 ns minimum input delay (u_adc_port.pin_q[9], worst of both corners) and +3.99 ns of setup, with the constraints unchanged.

The MSB copy selection
----------------------

scripts/msb_offset.tcl on the final database with sign-off's extraction (runs/reports/msb_offset_tx_route3.txt):

.. code-block:: text

   rising  copy slow ... data 1.116 to 1.236 ns, clk_dac 2.442 ns, offset -2.60 to -2.36 sixteenths, margin 2.40
   rising  copy fast ... data 0.478 to 0.530 ns, clk_dac 0.979 ns, offset -0.98 to -0.88 sixteenths, margin 2.88
   falling copy slow ... data 1.118 to 1.237 ns, clk_dac 2.298 ns, offset -2.31 to -2.08 sixteenths, margin 2.69
   falling copy fast ... data 0.479 to 0.531 ns, clk_dac 0.926 ns, offset -0.87 to -0.77 sixteenths, margin 2.77
   least margin 2.40 sixteenths, at least 2.00
   MSB OFFSET PASS

Every FB_PHASE range keeps the sampling edge at least 2.40 sixteenths from the toggle. On run tx-route-2's database the same check read 1.89 sixteenths and on release 2.0's inbound_tx 1.95, both at the rising copy with its first stage at 2.730 and 2.642 ns. The capture-phase check (scripts/capture_phase.sh, in the test command) passes at all 16 phases on the unchanged RTL.

The interpolator cones
----------------------

Routed and extracted before the ECO (scripts/place_report.tcl, runs/reports/place_report_tx_route3_before_eco.txt), the worst setup into u_interp.pair_i reads +1.526 ns and into pair_q +1.841 ns, with 24 interpolator registers and no cell of a north-to-north cone south of u_taps1. No pair register is among the ten worst endpoints at sign-off (runs/reports/named_paths_tx_route3_signoff.txt). The feedback region's clk_dac flops read 2.298 to 2.447 ns.

What went unchecked
-------------------

The run's restarts reran only the ECO and the stages after it, so its stages before them ran at commit d182fd4, whose inputs to them equal 2c31f1c's; a build of 2c31f1c from an empty folder (release 2.1) is still to show the same figures. The u_taps1 read data, the worst path of release 2.0, was not read separately. The recovery margin of +0.015 ns rests on the reset chain of buf_1 that placement built; a reset tree built for its loads was not tried.
