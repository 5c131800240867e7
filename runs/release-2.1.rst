Release 2.1
===========

Release 2.1 holds both levels, inbound_tx (PD_TAPS 2, seven SRAMs) and its derivative inbound_tx_pd3 (PD_TAPS 3, eight SRAMs), from commit 547b22d. Both are signed off with every one of the project's checks passing. The per-region clock report, open at both levels in release 2.0 on clk_adc's skew, meets every target.

- run release-2.1: ``make signoff RUN=release-2.1 RELEASE=2.1``;
- run release-2.1-pd3: ``make signoff_pd3 RUN=release-2.1-pd3 RELEASE=2.1``;
- then ``signoff run signoff/NAME.toml --release --out build/signoff/release`` on each build.

What the commit holds
---------------------

- The RTL, constraints and benches of release 2.0. Since commit 8c6be0e, nothing under rtl/ or constraints/ has changed.
- The floorplan of runs place-6 and place-7. The capture channel holds the ADC and DAC ports' logic, and the ADC FIFO's 195 registers are held in it through global placement. The east column's gaps without pins are closed to the macros' keep-outs. The interpolator channel takes at most 150 um of spare height, and any further spare raises the capture channel (inbound_tx_pd3 alone; inbound_tx's floorplan is that of place-6).
- The tree stage moves the MSB synchronizers' first stages to the MSB flop before the tree is built.
- The ECO of run eco-4 and its later fixes:
  - each pass is judged on its own routes, the reset group included (ed2c6d5, 2c31f1c);
  - early SRAM clock pins are padded and far read registers are moved (b64c3d0);
  - the pins over the slew limit on the routed extraction are read before repair_design (edb6fed);
  - a last pass that left a net without its wire routes again (b9f10fa, below).
- inbound_tx's recorded figures of run tx-route-3, and inbound_tx_pd3's of this release's own recording run at b9f10fa, which commit 547b22d adds.

How it was built
----------------

Two fresh clones of commit 09e5c29 were laid beside the locked limits. Each had its build folder linked to an empty folder, and they ran at the Makefile's default of 8 threads, side by side on the 15-core machine. inbound_tx's run compared its figures with the record of run tx-route-3. No run of the derivative at this floorplan and ECO had yet signed off, so its run wrote its own figures (SIGNOFF_ARGS=--record).

inbound_tx's first build reached its sign-off, which was stopped when the fix below came, since the fix reruns the ECO. The derivative's first build stopped in its finish stage. Every stage before it had passed:

.. code-block:: text

   [WARNING ODB-0232] Net u_interp.u_taps0.din_q\[16\] is not routed.
   [ERROR FLW-0062] unrouted nets in the final database

The ECO's last pass found one hold endpoint under its 0.045 ns margin (u_interp.u_taps0 A_DIN[48] at +0.028 ns). repair_timing kept no move, yet the net that feeds that pin through two hold cells lost its wire. The pass compares each net's pins before and after its repair. It counted no change, kept its routes without a detailed route, and wrote its database. design_is_routed reads 1 on the second pass's database and 0 on the last pass's. With commit b9f10fa, a last pass with no changed net routes again when a net has no wire, which is the finish stage's own test. inbound_tx's last pass changes five nets and routes in any case.

Both checkouts then moved to b9f10fa and ran their make commands again. The stages up to the extraction of the routes were reused by content (scripts/stage.sh), and the three ECO passes and every stage after them ran again. The derivative's last pass logged the new case, routed again and handed on its routes:

.. code-block:: text

   repair: 0 nets changed, 30 s
   [WARNING ODB-0232] Net u_interp.u_taps0.din_q\[16\] is not routed.
   nets left without a wire by the repair: the routes are made again
   detailed route 1: 0 violations, 540 s
   handed on: routed setup 0.293 ns from 0.296 ns at the start, hold 0.029 ns from 0.028 ns

At b9f10fa both levels ended SIGNOFF PASS. inbound_tx compared its record (18 of 18) and passed 13 of 13 project checks. inbound_tx_pd3 passed with 29 checks, its figures recorded, and 14 of 14 project checks. Commit 547b22d adds the derivative's figures to runs/signoff.csv, and no stage reads that file. Both checkouts moved to 547b22d and ran the same make commands without --record. Every stage up to the clock report was reused by content. The hand-off was written again, since its manifest names the commit, and read back. Sign-off ran in full with the records compared, and the project's checks followed. The --release runs came last.

An earlier build of inbound_tx alone, from commit 89d99f6 and under the same run name, ended make signoff with SIGNOFF PASS (30 passed, record compared 18 of 18, project checks 13 of 13, 7,632 s; runs/reports/make_signoff_release21_89d99f6.txt). The machine was shut down during its --release run, and its build folder was lost. That build is not part of the release.

Times at 8 threads, from the empty folder at 09e5c29:

- inbound_tx: synthesis 45 s, placement 203 s, tree 298 s, routing 1,598 s;
- inbound_tx_pd3: synthesis 56 s, placement 284 s, tree 236 s, routing 1,562 s.

At b9f10fa the ECO passes took 940, 763 and 705 s at inbound_tx and 920, 898 and 856 s at inbound_tx_pd3, and sign-off with the project's checks 1,406 and 1,700 s.

Verdicts
--------

.. code-block:: text

   inbound_tx (run release-2.1, commit 547b22d)
   make signoff (no --record)         SIGNOFF PASS inbound_tx: 30 passed; not applicable: frozen, rebuilt, levels, faults
                                      record: 18 of 18 items passed (compared with runs/signoff.csv of tx-route-3)
                                      lock: 3 of 3 items passed
                                      project checks: 13 passed, 0 failed
   signoff ... --release              SIGNOFF PASS inbound_tx: 30 passed; not applicable: frozen, rebuilt, levels, faults (463 s)

   inbound_tx_pd3 (run release-2.1-pd3, commit 547b22d)
   make signoff_pd3 (no --record)     SIGNOFF PASS inbound_tx_pd3: 30 passed; not applicable: frozen, rebuilt, levels, faults
                                      record: 18 of 18 items passed (compared with the figures recorded at b9f10fa)
                                      lock: 3 of 3 items passed
                                      project checks: 14 passed, 0 failed
   signoff ... --release              SIGNOFF PASS inbound_tx_pd3: 30 passed; not applicable: frozen, rebuilt, levels, faults (547 s)

The outputs are in runs/reports/make_signoff_release21.txt and make_signoff_release21_pd3.txt, and in release_release21.txt and release_release21_pd3.txt. The derivative's recording run at b9f10fa is in make_signoff_release21_pd3_b9f10fa.txt. The project's checks at inbound_tx_pd3 are those of inbound_tx and the tap-depth check (taps).

What --release noted at both levels, besides the notes of the whole run:

- the kit's extra rules were not run, since this is a release of over 10,000 cells;
- density was not checked;
- the SRAMs are black boxes in LVS and DRC, not checked inside;
- activity comes from a run without cell delays, so glitch power is left out;
- the mutant check counts the locked bench alone at --release: 27 of 30 and 16 of 20 in control logic at inbound_tx, and 26 of 30 and 16 of 20 at inbound_tx_pd3, as in release 2.0. The bars are 85% and 70%, and the extra bench raises the counts to 28/18 and 27/18 in the whole runs.

Figures
-------

Sign-off's figures, with the clock figures from the project's clock report on the views' extraction (runs/reports/clock_report_release21.txt and clock_report_release21_pd3.txt). Release 2.0's and 1.2's come from runs/release-2.0.rst and their clock reports. inbound_tx's figures, clock report, ECO passes, MSB offsets and named paths equal run tx-route-3's line for line.

.. list-table::
   :header-rows: 1

   * - Figure
     - inbound_tx, 2.1
     - inbound_tx, 2.0
     - inbound_tx, 1.2
     - inbound_tx_pd3, 2.1
     - inbound_tx_pd3, 2.0
   * - Setup, slow corner (worst path)
     - +0.015 ns (recovery, u_rst_dac.stage2 to u_pd.tap[1].u_tap.prod_q_high[2])
     - +0.085 ns (u_interp.u_taps1 read data)
     - +0.044 ns
     - +0.088 ns (u_adc_port.wr_ptr[2] to u_msb.stage1, under its 1.0 ns bound)
     - +0.137 ns (u_interp.u_taps1 read data)
   * - Setup, clk_dac data paths
     - +0.130 ns (u_interp.x_q[3] to u_pd.mag_max[3])
     - +0.085 ns
     - +0.044 ns
     - +0.293 ns (u_capture.u_fb read data)
     - +0.137 ns
   * - Hold, fast / slow corner
     - +0.065 / +0.220 ns
     - +0.062 / +0.223 ns
     - +0.056 / +0.187 ns
     - +0.054 / +0.204 ns
     - +0.048 / +0.123 ns
   * - Recovery, slow corner
     - +0.015 ns
     - +0.819 ns
     - not in its record
     - +0.840 ns
     - +0.371 ns
   * - Power / clock network
     - 17.47 / 6.41 mW
     - 17.63 / 6.30 mW
     - 17.23 / 5.98 mW
     - 18.06 / 6.32 mW
     - 18.27 / 6.52 mW
   * - clk_dac insertion slow, fast / skew slow, fast (ns)
     - 2.260-2.561, 0.922-1.107 / 0.301, 0.186
     - 2.271-2.644, 0.943-1.143 / 0.373, 0.201
     - 2.259-2.676, 0.949-1.137 / 0.417, 0.187
     - 2.248-2.556, 0.942-1.080 / 0.308, 0.138
     - 2.273-2.690, 0.967-1.166 / 0.417, 0.199
   * - clk_adc insertion slow, fast / skew slow, fast (ns)
     - 0.537-0.721, 0.227-0.323 / 0.184, 0.097
     - 0.656-1.337, 0.278-0.687 / 0.681 (missed), 0.409
     - 0.535-0.958, 0.227-0.414 / 0.423, 0.188
     - 0.533-0.715, 0.226-0.320 / 0.183, 0.094
     - 0.549-1.167, 0.233-0.590 / 0.617 (missed), 0.357
   * - clk_bb insertion slow, fast / skew slow, fast (ns)
     - 0.578-0.702, 0.238-0.294 / 0.123, 0.056
     - 0.583-0.719, 0.235-0.296 / 0.136, 0.062
     - 0.693-0.850, 0.280-0.355 / 0.157, 0.075
     - 0.588-0.603, 0.244-0.259 / 0.015, 0.015
     - 0.507-0.628, 0.204-0.264 / 0.122, 0.060
   * - clk_dac flops behind gates
     - 92.4% (3,979 of 4,306)
     - 92.4%
     - 92.3%
     - 93.5% (4,724 of 5,052)
     - 93.5%
   * - Die / utilization
     - 2,631,591 um2 / 56.0%
     - 2,631,591 um2 / 56.1%
     - 2,652,159 um2 / 56.4%
     - 3,046,450 um2 / 56.2%
     - 3,046,450 um2 / 56.1%
   * - Cells (synthesized / logic without buffers)
     - 91,504 / 43,792
     - 91,504
     - 91,332
     - 113,242 / 54,388
     - 113,242
   * - Static IR drop, worse rail
     - 0.126% (1.51 mV, VSS)
     - 0.121%
     - 0.134%
     - 0.128% (1.53 mV, VDD)
     - 0.128%
   * - MSB copy selection, least distance
     - 2.40 sixteenths
     - 1.95 (missed)
     - not measured
     - 2.25 sixteenths
     - not measured

The clk_adc targets close at both levels, since the ADC FIFO stands in the capture channel in front of its pins. The rest of clk_adc hangs on three band taps that one buf_16 beside the pin (tap_adc_rest) drives. It ends 0.145 ns after the input branch at inbound_tx and 0.143 ns after it at inbound_tx_pd3, against the 0.5 ns that skew allows, so that buffer gives the rest the drive it needs. scripts/adc_bands.tcl reads each tap on the final database with the views' extraction (runs/reports/adc_bands_release21.txt and adc_bands_release21_pd3.txt; distances are Manhattan, from the tap buffer's lower-left corner):

.. code-block:: text

   inbound_tx       at (um)           from the pin  flops  slow (ns)       fast (ns)
   tap_adc_inputs   1232.2, 1005.5     69.5 um        25   0.537 - 0.576   0.227 - 0.243
   tap_adc_rest_0   1078.6,  979.0    249.5 um        67   0.702 - 0.721   0.308 - 0.323
   tap_adc_rest_1   1045.0,  994.1    268.0 um        67   0.695 - 0.715   0.302 - 0.316
   tap_adc_rest_2   1045.0, 1016.8    245.3 um        67   0.612 - 0.637   0.269 - 0.280

   inbound_tx_pd3
   tap_adc_inputs   1333.0, 1084.9     64.7 um        25   0.533 - 0.572   0.226 - 0.243
   tap_adc_rest_0   1176.5, 1054.6    251.4 um        67   0.697 - 0.715   0.305 - 0.320
   tap_adc_rest_1   1142.9, 1077.3    262.3 um        67   0.690 - 0.714   0.301 - 0.319
   tap_adc_rest_2   1164.5, 1100.0    218.1 um        67   0.597 - 0.643   0.260 - 0.289

With the constraints and their 0.8 ns minimum input delay unchanged, sign-off's hold check passes at both corners on every path, the ADC input registers' included. Their own hold margin was read at inbound_tx in run tx-route-3 (+0.48 ns) and not separately at inbound_tx_pd3.

Two figures of inbound_tx are worse than release 2.0's, and runs/tx-route-3.rst gives their causes:

- Clock power is 6.41 against 6.30 mW. The tree stage puts 353 balance pads against 209, since the branches reach their sinks sooner in this floorplan, and the first ECO pass adds 50 clock pads. It did not fall back toward release 1.2's 5.98 mW.
- Recovery is +0.015 against +0.819 ns, on a chain of thirteen buf_1 that placement's repair built on the clk_dac reset to the tap product registers.

At inbound_tx_pd3 one figure is worse than release 2.0's: sign-off's worst setup, +0.088 against +0.137 ns. The worst path is now the write pointer MSB's path to the rising synchronizer's first stage, under the constraints' 1.0 ns bound (-ignore_clock_latency), as at inbound_tx (+0.089 ns). Release 2.0's slack on that path was not read. The clk_dac data paths rose from +0.137 to +0.293 ns, and clock power fell from 6.52 to 6.32 mW.

ECO passes
----------

From scripts/eco_passes.py on each build (runs/reports/eco_passes_release21.txt and eco_passes_release21_pd3.txt). Each slack is the worst over every clock and the reset group at both corners, on the flow's extraction.

.. code-block:: text

   inbound_tx       start  estimate   routed     hold  verdict
   7_eco            0.186     0.070    0.061    0.052  handed on
   7_eco2           0.061     0.061    0.064    0.049  handed on
   7_eco3           0.064     0.064    0.015    0.059  handed on

   inbound_tx_pd3   start  estimate   routed     hold  verdict
   7_eco            0.301     0.301    0.310    0.033  handed on
   7_eco2           0.310     0.310    0.296    0.028  handed on
   7_eco3           0.296     0.296    0.293    0.029  handed on

The derivative's first pass named one pin over the slew limit on the routed extraction and buffered it, the step of commit edb6fed. That pin was u_capture.u_fb's A_DIN[16], which failed sign-off in run pd3-route-5 at 0.884 ns.

Worst ten endpoints at sign-off
-------------------------------

Sign-off's worst setup endpoint at inbound_tx is the recovery of u_pd.tap[1].u_tap.prod_q_high[2] (+0.015 ns), and at inbound_tx_pd3 the MSB synchronizer's first stage u_adc_port.u_msb.stage1 (+0.088 ns), under its 1.0 ns bound. The ten worst clk_dac data endpoints below come from scripts/path_report.tcl on each final database with sign-off's slow extraction (runs/reports/named_paths_release21_signoff.txt and named_paths_release21_pd3_signoff.txt).

.. code-block:: text

   inbound_tx
    0.130 ns  u_pd.mag_max[3]/D                        from u_interp.x_q[3]/Q
    0.134 ns  u_pd.mag_half[2]/D                       from u_interp.x_q[3]/Q
    0.146 ns  u_pd.mag_max[0]/D                        from u_interp.x_q[3]/Q
    0.163 ns  u_pd.mag_half[0]/D                       from u_interp.x_q[3]/Q
    0.164 ns  u_pd.mag_half[1]/D                       from u_interp.x_q[3]/Q
    0.165 ns  u_pd.mag_half[4]/D                       from u_interp.x_q[3]/Q
    0.167 ns  u_pd.mag_half[5]/D                       from u_interp.x_q[3]/Q
    0.168 ns  u_pd.mag_half[3]/D                       from u_interp.x_q[3]/Q
    0.172 ns  u_pd.mag_max[1]/D                        from u_interp.x_q[3]/Q
    0.174 ns  u_pd.mag_max[4]/D                        from u_interp.x_q[3]/Q

   inbound_tx_pd3
    0.293 ns  u_capture.u_fb.rdata[16]/D               from u_capture.u_fb.u_macro/A_DOUT[16]
    0.436 ns  u_capture.u_fb.rdata[17]/D               from u_capture.u_fb.u_macro/A_DOUT[17]
    0.465 ns  u_adapt.acc[320]/D                       from u_adapt.z_i[2]/Q
    0.510 ns  u_adapt.acc[318]/D                       from u_adapt.z_i[2]/Q
    0.550 ns  u_pd.tap[1].u_tap.u_gain.rdata[1]/D      from u_pd.tap[1].u_tap.u_gain.u_macro/A_DOUT[1]
    0.581 ns  u_pd.tap[2].u_tap.u_gain.rdata[16]/D     from u_pd.tap[2].u_tap.u_gain.u_macro/A_DOUT[16]
    0.603 ns  u_pd.mag_half[9]/D                       from u_interp.x_i[1]/Q
    0.607 ns  u_pd.tap[2].u_tap.u_gain.rdata[18]/D     from u_pd.tap[2].u_tap.u_gain.u_macro/A_DOUT[18]
    0.614 ns  u_pd.mag_half[10]/D                      from u_interp.x_i[1]/Q
    0.628 ns  u_pd.mag_half[0]/D                       from u_interp.x_i[1]/Q

The register suffixes of the synthesized names are left out here, and the reports give them in full. The tap multipliers keep at least +1.066 ns in their first stage and +1.475 ns in their second at inbound_tx, and at least +0.882 and +1.294 ns at inbound_tx_pd3. The register read path keeps +1.627 and +1.117 ns.

Hand-offs
---------

make handoff ran within each make signoff. Each manifest names release 2.1, its run, commit 547b22d940777966cc171bfa797d850a85173bae and the final database's sha256 (runs/reports/manifest_release21.txt and manifest_release21_pd3.txt). Both read-backs ended READBACK PASS with 19 items read (runs/reports/readback_release21.txt and readback_release21_pd3.txt).

.. list-table::
   :header-rows: 1

   * - Read back
     - inbound_tx
     - inbound_tx_pd3
   * - LEF
     - the same file as release 2.0's (sha256 78f8b6ee...), 198 signal pins
     - the same file as release 2.0's (sha256 c05c593a...), 198 signal pins
   * - Netlist
     - 200 ports, 53,772 instances, 7 SRAMs
     - 200 ports, 66,854 instances, 8 SRAMs
   * - SDC on the netlist with the patterns SPEF
     - func: setup +0.087 ns, hold +0.202 ns; shift: +5.552 and +0.202 ns
     - func: setup +0.086 ns, hold +0.173 ns; shift: +5.428 and +0.173 ns

The read-back checks scan_chains.txt and clock_report.txt for presence and checksum only. It does not check the GDS for DRC or LVS, which sign-off's drc and lvs did on the same build. Its timing uses the slow Liberty and the patterns extraction, not sign-off's corners.

Open rows
---------

None. The rows clock_report, clock_report_pd3, signoff_pd3 and msb_offset left signoff/pending with this release.

Known weaknesses
----------------

- inbound_tx's least margin is the recovery of the clk_dac reset into the tap product registers, +0.015 ns, through a chain of buf_1. A reset tree built for its loads was not tried.
- inbound_tx's clock power (6.41 mW) is above release 2.0's and release 1.2's.
- At inbound_tx_pd3 the tap sum still stands far from the DAC pins, and the tap multipliers are not all in front of their own gain SRAMs (runs/place-4.rst).
- pd's error_step register is redundant (the README's paragraph on the extra bench).
- Each ECO pass still reads the capacitance limit after repair_design, on its estimate, so a routed capacitance miss could go unseen in the same way as the slew miss of run pd3-route-5. None appeared at sign-off.
- Why the hold repair of the derivative's last pass took a net's wire away without a kept move was not traced in the resizer. The pass now routes again when it happens.
- At --release the locked bench alone counts at the mutant check.

What went unchecked
-------------------

The hand-off views were not read into a top-level design. The antenna check of the stricter deck was not run on either GDS. The reuse of stages across the three commits rests on scripts/stage.sh's content hashes, and no second build of 547b22d from an empty folder was made.
