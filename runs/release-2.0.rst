Release 2.0
===========

Release 2.0 holds both levels, inbound_tx (PD_TAPS 2, seven SRAMs) and its derivative inbound_tx_pd3 (PD_TAPS 3, eight SRAMs). Both are built from commit 8c6be0e, in two fresh checkouts of that commit beside the locked limits. Each checkout had its build folder linked to an empty folder, so that every stage ran from the committed files:

- run release-2.0: ``make signoff RUN=release-2.0 RELEASE=2.0``;
- run release-2.0-pd3: ``make signoff_pd3 RUN=release-2.0-pd3 RELEASE=2.0``.

Both ran at the Makefile's default of 8 threads, side by side on the 15-core machine. Both levels are signed off: SIGNOFF PASS with their records compared, and SIGNOFF PASS at ``--release``. Two project targets are missed at each level, the clk_adc skew and the rest of clk_adc's insertion in the per-region clock report. They stand open in signoff/pending (rows clock_report and clock_report_pd3). They are listed under Open rows below.

What the commit holds
---------------------

- The RTL of commit 2fd5c12: the tap multipliers in carry-save form across their first register.
- The flow of runs tx-route-1 and pd3-route-2:
  - the ECO that works from the extraction (commit 6e745c7);
  - the finish stage that routes again a net named by a router marker (f56f21d) and removes a cell left on no net (f972ddb).
- Two changes after those runs:
  - records alone (e177d29);
  - the hand-off manifest's first line, which now names the level (8c6be0e).
- The floorplan and placement of release 2.0 are those of tx-route-1 and pd3-route-2. The wider capture channel and the ADC FIFO anchor (commit ef1b782, run place-5) came after this commit and are not in release 2.0.

Verdicts
--------

.. code-block:: text

   inbound_tx (run release-2.0)
   make signoff (no --record)         SIGNOFF PASS inbound_tx: 30 passed; not applicable: frozen, rebuilt, levels, faults
                                      record: 18 of 18 items passed (compared with runs/signoff.csv of tx-route-1)
                                      lock: 3 of 3 items passed
                                      project checks: 9 passed, 1 failed (clock_report, listed in signoff/pending)
   signoff ... --release              SIGNOFF PASS inbound_tx: 30 passed; not applicable: frozen, rebuilt, levels, faults (880 s)

   inbound_tx_pd3 (run release-2.0-pd3)
   make signoff_pd3 (no --record)     SIGNOFF PASS inbound_tx_pd3: 30 passed; not applicable: frozen, rebuilt, levels, faults
                                      record: 18 of 18 items passed (compared with runs/signoff.csv of pd3-route-2)
                                      lock: 3 of 3 items passed
                                      project checks: 10 passed, 1 failed (clock_report, listed in signoff/pending)
   signoff ... --release              SIGNOFF PASS inbound_tx_pd3: 30 passed; not applicable: frozen, rebuilt, levels, faults (759 s)

``make signoff`` took 7,311 s from the empty folder at inbound_tx:

- synthesis 56 s, placement 285 s, tree 187 s, routing 1,775 s;
- the three ECO passes 1,172, 1,044 and 76 s;
- finish 405 s, views 252 s, clock report 45 s, hand-off 140 s and read-back 74 s;
- then sign-off 1,476 s and the project's checks.

``make signoff_pd3`` took 10,067 s at inbound_tx_pd3:

- synthesis 66 s, placement 352 s, tree 264 s, routing 2,540 s;
- the three ECO passes 1,242, 1,310 and 1,316 s;
- finish 82 s, views 257 s, clock report 50 s, hand-off 161 s and read-back 99 s;
- then sign-off 1,917 s and the project's checks.

Other work shared the machine during part of both runs, niced below them: run place-5's placements, and runs tx-route-2 and pd3-route-3. The times are therefore longer than a run alone would take, while the results are not affected, since they depend only on the thread count. The sign-off outputs are in runs/reports/make_signoff_release20.txt and make_signoff_release20_pd3.txt, and the --release outputs in runs/reports/release_release20.txt and release_release20_pd3.txt.

What --release noted, besides the notes of the whole run (both levels):

- the kit's extra rules were not run, since this is a release of over 10,000 cells;
- density was not checked;
- the SRAMs are black boxes in LVS and DRC, not checked inside;
- activity comes from a run without cell delays, so glitch power is left out;
- the mutant check counts the locked bench alone at --release: 27 of 30 and 16 of 20 in control logic at inbound_tx, and 26 of 30 and 16 of 20 at inbound_tx_pd3. The bars are 85% and 70%, and the extra bench raises the counts to 28/18 and 27/18 in the whole runs.

Figures
-------

Every figure of each level's sign-off equals that of the run it repeats. At inbound_tx that run is tx-route-1: the record compared 18 of 18 items, and the named paths at sign-off and the clock report are line for line the same but for their headers. At inbound_tx_pd3 it is pd3-route-2, likewise. The inbound_tx figures below are against release 1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - inbound_tx, release 2.0
     - inbound_tx, release 1.2
     - inbound_tx_pd3, release 2.0
   * - Setup, slow corner (worst path)
     - +0.085 ns (u_interp.u_taps1 A_DOUT[22] to rdata[22])
     - +0.044 ns (u_reg_port.acc_addr[0] to answer_rdata[29])
     - +0.137 ns (u_interp.u_taps1 A_DOUT[16] to rdata[16])
   * - Hold, fast corner / slow corner
     - +0.062 / +0.223 ns
     - +0.056 / +0.187 ns
     - +0.048 / +0.123 ns
   * - Recovery, slow corner
     - +0.819 ns
     - (not in release 1.2's record)
     - +0.371 ns
   * - Power / clock network, sign-off's workload
     - 17.63 / 6.30 mW
     - 17.23 / 5.98 mW
     - 18.27 / 6.52 mW
   * - Static IR drop, worse rail
     - 0.121% (1.45 mV, VSS)
     - 0.134% (1.60 mV, VSS)
     - 0.128% (1.53 mV, VSS)
   * - Clock-pin slew, typical corner
     - 94.7 ps
     - 102.5 ps
     - 98.7 ps
   * - clk_dac insertion, slow (SRAM clock pins) / skew slow, fast
     - 2.271 to 2.644 ns (2.271 to 2.443) / 0.373, 0.201 ns
     - 2.259 to 2.676 ns (2.310 to 2.439) / 0.417, 0.187 ns
     - 2.273 to 2.690 ns (2.313 to 2.485) / 0.417, 0.199 ns
   * - clk_adc insertion slow / skew slow, fast
     - 0.656 to 1.337 ns / 0.681 (missed, at most 0.50), 0.409 ns
     - 0.535 to 0.958 ns / 0.423, 0.188 ns
     - 0.549 to 1.167 ns / 0.617 (missed), 0.357 ns
   * - clk_bb insertion slow / skew slow, fast
     - 0.583 to 0.719 ns / 0.136, 0.062 ns
     - 0.693 to 0.850 ns / 0.157, 0.075 ns
     - 0.507 to 0.628 ns / 0.122, 0.060 ns
   * - clk_dac flops behind gates
     - 92.4% (3,979 of 4,306)
     - 92.3% (3,899 of 4,226)
     - 93.5% (4,724 of 5,052)
   * - Die / utilization
     - 1,284.48 x 2,048.76 um (2,631,591 um2) / 56.1%
     - 1,289.76 x 2,056.32 um (2,652,159 um2) / 56.4%
     - 1,382.40 x 2,203.74 um (3,046,450 um2) / 56.1%
   * - Synthesized cells / flops in chains
     - 91,504 / 4,919 in 8 chains
     - 91,332 / 4,839
     - 113,242 / 5,665 in 8 chains
   * - Latency / adaptation pass
     - 10 cycles / 1,540 cycles
     - 10 / 1,540
     - 10 / 1,572

runs/tx-route-1.rst gives the causes of the inbound_tx figures that are worse than release 1.2's:

- clock power, 6.30 against 5.98 mW;
- clk_adc skew, 0.681 against 0.423 ns.

The clock reports of the release builds are runs/reports/clock_report_release20.txt and clock_report_release20_pd3.txt.

Worst ten endpoints at sign-off
-------------------------------

From scripts/path_report.tcl on each final database with sign-off's slow extraction (runs/reports/named_paths_release20_signoff.txt and named_paths_release20_pd3_signoff.txt). The worst slack equals sign-off's setup figure at both levels.

.. code-block:: text

   inbound_tx
    0.085 ns  u_interp.u_taps1.rdata[22]/D            from u_interp.u_taps1.u_macro/A_DOUT[22]
    0.220 ns  u_interp.u_taps1.rdata[29]/D            from u_interp.u_taps1.u_macro/A_DOUT[29]
    0.501 ns  u_adapt.acc[411]/D                      from u_adapt.g_lag[14].negative_q/Q
    0.512 ns  u_pd.tap[0].u_tap.gain_new[24]/D        from u_pd.tap[0].u_tap.u_gain.rdata[17]/Q
    0.512 ns  u_framer.store_count[4]/D               from u_framer.epoch_load/Q
    0.515 ns  u_interp.pair_q[0][16]/D                from u_interp.window_present[0]/Q
    0.520 ns  u_pd.tap[0].u_tap.gain_new[22]/D        from u_pd.tap[0].u_tap.u_gain.rdata[17]/Q
    0.536 ns  u_interp.pair_q[0][15]/D                from u_interp.window_present[0]/Q
    0.551 ns  u_framer.store_count[1]/D               from u_framer.epoch_load/Q
    0.560 ns  u_adapt.acc[413]/D                      from u_adapt.g_lag[14].negative_q/Q

   inbound_tx_pd3
    0.137 ns  u_interp.u_taps1.rdata[16]/D            from u_interp.u_taps1.u_macro/A_DOUT[16]
    0.173 ns  u_interp.u_taps1.rdata[10]/D            from u_interp.u_taps1.u_macro/A_DOUT[10]
    0.345 ns  u_interp.u_taps1.rdata[0]/D             from u_interp.u_taps1.u_macro/A_DOUT[0]
    0.425 ns  u_interp.quad_q[0][16]/D                from u_interp.pair_q[1][0]/Q
    0.543 ns  u_interp.pair_i[1][15]/D                from u_interp.window_neg_i[3]/Q
    0.549 ns  u_interp.pair_i[1][16]/D                from u_interp.window_neg_i[3]/Q
    0.577 ns  u_pd.tap[1].u_tap.gain_new[17]/D        from u_pd.tap[1].u_tap.u_gain.rdata[20]/Q
    0.604 ns  u_interp.quad_q[0][17]/D                from u_interp.pair_q[1][0]/Q
    0.607 ns  u_pd.tap[2].u_tap.u_gain.rdata[18]/D    from u_pd.tap[2].u_tap.u_gain.u_macro/A_DOUT[18]
    0.612 ns  u_pd.tap[2].u_tap.u_gain.rdata[19]/D    from u_pd.tap[2].u_tap.u_gain.u_macro/A_DOUT[19]

The register suffixes of the synthesized names ($_DFF_P_ and the like) are left out here; the reports give them in full. At both levels the worst paths are u_interp.u_taps1's read data, whose SRAM clock pin (2.382 and 2.404 ns) stands ahead of its region's flops. The tap multipliers keep at least +0.80 ns in their first stage and +1.53 ns in their second at inbound_tx, and at least +1.123 ns and +1.277 ns at inbound_tx_pd3 (taps 0 to 2: first stage +1.123 / +1.249 / +1.437 ns, second stage +1.277 / +1.638 / +2.169 ns). The register read path keeps +0.812 and +1.587 ns.

Hand-offs
---------

make handoff ran within each make signoff. Each manifest names:

- release 2.0;
- its run (release-2.0, release-2.0-pd3);
- commit 8c6be0e3a895c61ed8fd3cd7220cf4efba7d5e2f;
- the final database's sha256.

The manifests are runs/reports/manifest_release20.txt and manifest_release20_pd3.txt. The derivative's manifest heads itself "inbound_tx_pd3 hand-off (top module inbound_tx, PD_TAPS 3)". Each hand-off holds 16 files, all named inbound_tx, since both levels have the same top module.

Both read-backs ended READBACK PASS with 19 items read (runs/reports/readback_release20.txt and readback_release20_pd3.txt).

.. list-table::
   :header-rows: 1

   * - Read back
     - inbound_tx
     - inbound_tx_pd3
   * - LEF
     - 1,284.48 x 2,048.76 um, 198 signal pins (west 121, east 59, south 18), 34 supply shapes
     - 1,382.40 x 2,203.74 um, 198 signal pins (same sides), 36 supply shapes
   * - GDS
     - box (0, 0; 1,284.48, 2,048.76) um, 484 cells
     - box (0, 0; 1,382.40, 2,203.74) um, 484 cells
   * - Liberty (slow, typ, fast)
     - 198 pins, 321 arc sets each
     - 198 pins, 321 arc sets each
   * - Netlist
     - 200 ports, 53,883 instances, 7 SRAMs
     - 200 ports, 66,031 instances, 8 SRAMs
   * - SDC on the netlist with the patterns SPEF
     - func: setup +0.116 ns, hold +0.164 ns; shift: +5.268 and +0.164 ns
     - func: setup +0.175 ns, hold +0.119 ns; shift: +5.982 and +0.119 ns
   * - SPEF (six files)
     - every driven net annotated
     - every driven net annotated

What the read-back does not read:

- scan_chains.txt and clock_report.txt are checked for presence and checksum only;
- the GDS is not checked for DRC or LVS there. Sign-off's drc and lvs ran on the same build's GDS;
- its timing uses the slow Liberty and the patterns extraction only, not sign-off's corners.

Open rows
---------

signoff/pending holds two project rows, clock_report (inbound_tx) and clock_report_pd3 (inbound_tx_pd3). No check of sign-off failed, and --release passed at both levels.

The rows are the project clock report's clk_adc targets:

- skew 0.681 and 0.617 ns at the slow corner, against at most 0.50 ns;
- the clk_adc flops beyond the ADC input registers, at 0.733 to 1.337 ns and 0.822 to 1.167 ns against the plan's windows of 0.17 to 1.17 ns and 0.11 to 1.11 ns.

The cause is that placement pushed whole bit columns of u_adc_port's FIFO south over u_capture.u_fb into the gain channel. Ways of keeping the FIFO together, in the release's flow and before it:

- an exclusive fence (route-6a) and exclusive fences with the taps (place-4) stalled the global placer;
- drawing the flops together after placement (route-6a) overflowed global routing;
- holding them in the narrow capture channel (place-4) overflowed global routing as well.

Three well-founded attempts missed the target, so the rows stay with these best figures. The fourth attempt, run place-5, came after this commit (ef1b782): the capture channel is sized for the ports' logic and the FIFO is held there through global placement. It is taken through sign-off in runs tx-route-2 and pd3-route-3.

Known weaknesses
----------------

- Each level's worst setup path is u_interp.u_taps1's read data, +0.085 and +0.137 ns.
- The tap sum stands 983 um from the DAC pins at inbound_tx_pd3 (run pd3-route-2), and the taps' multipliers are not all in front of their own gain SRAMs (runs/place-4.rst).
- pd's error_step register is redundant (the README's paragraph on the extra bench).
- At --release, the locked bench alone counts at the mutant check.
- The capture channel's pocket between u_interp.u_taps1 and u_capture.u_ref stays blocked, for the reason in flow/place.tcl.
