Relayout from RTL, runs relayout-7, relayout-7-pd3 and relayout-8-pd3
=====================================================================

servo gained a seventh mend at the ports. A table grant and the start of a pass waited in every cycle in which time_sync had been sampled high (the term !sync_q), so time_sync held high held a table access, and the register port behind it, and a due pass for as long as it stayed high. Held high, time_sync restarts the count at every edge, and no document limits how long that lasts. The term is needed only in a cycle in which the restarted count brings the armed burst within soon's window, since soon still holds the old count's value there. servo now holds the grant and the pass start back only then (sync_soon, commit 590a858), and the interface specification (Table access, Adaptation pass) and the plan state the rule as it holds.

The extra bench's new run held_time_sync holds time_sync high for 3,240 clk_dac cycles. Reads and writes of INTERP_TAPS must be answered within 21 clk_bb cycles (10 + 4 + ceil(17 x 8.169 / 20), the bound of access_under_time_sync_train with one cycle to the next time_sync), a COMMAND pass must end within 1,763 cycles, a burst armed for t1 = 84 must be dropped with EPOCH_DROPPED, and one armed for t1 = 3000 must stay armed and be sent once time_sync falls. On the servo before the mend it failed six checks at PD_TAPS 2 and 3:

.. code-block:: text

   ERROR ...: INTERP_TAPS read: no reg_ack within 21 clk_bb cycles with time_sync held
   ERROR ...: INTERP_TAPS write: no reg_ack within 21 clk_bb cycles with time_sync held
   ERROR ...: INTERP_TAPS read after the write: no reg_ack within 21 clk_bb cycles with time_sync held
   ERROR ...: pass not ended 1763 cycles after the COMMAND request with time_sync held
   ERROR ...: INTERP_TAPS read with t1 84 armed: no reg_ack within 21 clk_bb cycles with time_sync held
   ERROR ...: INTERP_TAPS read with t1 3000 armed: no reg_ack within 21 clk_bb cycles with time_sync held

On the mended servo it passes at both levels, the accesses answered in 9 to 11 clk_bb cycles and the pass in 1,552 cycles at PD_TAPS 2 and 1,551 at PD_TAPS 3. Both sign-off configurations list the run, and the coverage check runs it.

Both levels were laid out again from synthesis, at 7 threads side by side, from commit 590a858. The route stage of inbound_tx and of relayout-8-pd3 read flow/route.tcl of commit c386a83, which adds a margin at inbound_tx_pd3 alone (below), and make at commit bdb70aa reused every stage of inbound_tx's build by content, so the hand-off's manifest names bdb70aa.

inbound_tx: run relayout-7
--------------------------

``make signoff RUN=relayout-7 RELEASE=3.0 SIGNOFF_ARGS=--record`` in a clone. The first global route left no overflow. The global routes read -1.948 ns at the slow corner before repair and -0.548 ns after it, and the extraction of the detailed routes -0.254 ns, on u_pd's magnitude registers (u_pd.mag_half[6]). Detailed routing ended with 0 violations and no antenna net after three passes, 216 diodes in all (runs/reports/route_relayout7.txt). The three ECO passes (runs/reports/eco_relayout7.txt):

.. code-block:: text

   handed on: routed setup 0.052 ns from -0.254 ns at the start, hold 0.055 ns from -0.043 ns
   handed on: routed setup 0.122 ns from 0.052 ns at the start, hold 0.041 ns from 0.055 ns
   handed on: routed setup 0.074 ns from 0.122 ns at the start, hold 0.059 ns from 0.041 ns

The first pass strengthened four weak drivers on the magnitude path (u_interp.x_i[6] and three gates of the cone) and buffered four SRAM outputs near their limit.

``make signoff`` ended **SIGNOFF PASS** (29 passed) with 16 figures written to runs/signoff.csv, and make's 13 checks, the sign-off and the project's 12, passed (runs/reports/make_signoff_relayout7.txt, signoff_relayout7.txt):

.. code-block:: text

   slack       setup/func/slow_1p08V_125C : 0.068419 ns (at least 0), u_adc_port.wr_ptr[2]$_SDFFE_PP0P_/Q to u_adc_port.u_msb.stage1$_DFF_PN0_/D
   slack       hold/func/fast_1p32V_m40C : 0.059698 ns (at least 0), u_adc_port.fb_i[2]$_DFF_PN0_/Q to u_capture.u_ref.din_q[23]$_DFF_P_/SCD
   electrical  capacitance/func/slow_1p08V_125C : 0 pins over; worst u_capture.u_ref.u_macro/A_DOUT[11] 46.31 fF (at most 64)
   SIGNOFF PASS inbound_tx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff took 1977 s
   13 passed, 0 failed

``signoff run signoff/inbound_tx.toml --release`` on the same build ended SIGNOFF PASS (30 passed, the record compared 18 of 18). While it ran, ``make clock_power NUM_CORES=2`` in the same build folder took the changed thread count as a changed input and ran synthesis, placement and the tree again, until it was stopped in the route stage. The synthesized netlist came out with the same checksum as before (de66e798...), and the final database, GDS and views, which the release check reads besides the netlist, were not touched. The release check was nevertheless run again on the unchanged files, and ended SIGNOFF PASS again (30 passed, the record compared 18 of 18; runs/reports/release_relayout7.txt), and the build folder's placement and tree databases are no longer relayout-7's, so the placement picture stays relayout-4's. The clock report passes at both corners (runs/reports/clock_report_relayout7.txt). The hand-off read back with READBACK PASS, and its manifest names release 3.0, run relayout-7 and commit bdb70aa (runs/reports/manifest_relayout7.txt). The die is 1282.56 x 2044.98 um, 3.84 um narrower and 3.78 um shorter than relayout-4's, since the floorplan sizes the core from the synthesized area.

.. list-table:: Runs relayout-4 and relayout-7 at inbound_tx (sign-off's figures, slow corner unless named)
   :header-rows: 1

   * - Figure
     - relayout-4
     - relayout-7
   * - Verdict
     - SIGNOFF PASS with two stale rows removed
     - SIGNOFF PASS
   * - Setup, worst endpoint
     - +0.001 ns (u_interp.sum_q[0] to u_interp.x_q[7])
     - +0.068 ns (MSB bound), clk_dac registers +0.074 ns on the last pass's routes
   * - Recovery
     - +0.813 ns
     - +0.651 ns
   * - Hold fast / slow
     - +0.062 / +0.202 ns
     - +0.060 / +0.191 ns
   * - Worst SRAM output, slow
     - 51.88 fF
     - 46.31 fF
   * - Power / clock power
     - 17.36 / 6.25 mW
     - 17.30 / 6.19 mW
   * - IR drop, worse rail
     - 0.145% (VSS)
     - 0.137% (VSS; VDD 0.128%)
   * - clk_dac insertion, skew slow / fast
     - 2.261 to 2.608 ns, 0.347 / 0.193 ns
     - 2.243 to 2.575 ns, 0.332 / 0.182 ns
   * - clk_adc skew slow / fast, insertion
     - 0.213 / 0.109 ns, 0.749 ns
     - 0.197 / 0.098 ns, 0.728 ns
   * - clk_bb skew, insertion
     - 0.042 ns, 0.751 ns
     - 0.141 ns, 0.780 ns
   * - Gated clk_dac flops
     - 92.4% (3,980 of 4,309)
     - 92.4% (3,980 of 4,309)
   * - Cells (with buffers), registers
     - 44,286 (92,503), 4,923
     - 43,966 (91,856), 4,923
   * - Die, utilization
     - 1286.40 x 2048.76 um, 56.0%
     - 1282.56 x 2044.98 um, 56.1%
   * - MSB copy selection
     - 2.39 sixteenths
     - 2.48 sixteenths
   * - Scan chains
     - 4,922 flops, six clk_dac chains of 718
     - 4,922 flops, six clk_dac chains of 718
   * - Mutants caught, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20

inbound_tx_pd3: runs relayout-7-pd3 and relayout-8-pd3
-------------------------------------------------------

At relayout-5-pd3 and relayout-6-pd3 the extraction of the routes read the magnitude path 1.17 and 0.47 ns worse than the repair on the global routes had left it, and the placement trial of runs/relayout-4.rst 1.1 ns worse. The cone runs round u_taps1's west end in the bundle between the interpolator and capture channels. flow/route.tcl therefore repairs the magnitude registers' setup on the global routes against 1 ns more uncertainty at inbound_tx_pd3, and takes it off before the hold repair (commit c386a83). Run relayout-7-pd3 ran the flow of 590a858, without the margin. Run relayout-8-pd3 took relayout-7-pd3's build folder after the tree stage, so both share synthesis, placement and tree, and ran the route stage and the rest with the margin:

.. code-block:: text

   magnitude registers repaired with 1.245 ns of setup uncertainty

.. list-table:: The magnitude registers' margin on the global routes (clk_dac setup at the slow corner)
   :header-rows: 1

   * - Stage
     - relayout-7-pd3, no margin
     - relayout-8-pd3, 1 ns margin
   * - Global routes before repair
     - -2.001 ns
     - -2.001 ns
   * - Global routes after repair
     - -0.824 ns
     - -0.756 ns
   * - Extraction of the detailed routes
     - -0.667 ns (u_interp.x_i[0] to u_pd.mag_half[11])
     - -0.714 ns (u_interp.x_i[0] to u_pd.mag_half[11])
   * - First ECO pass: estimate, routed
     - -0.035 ns, -0.754 ns, input handed on
     - -0.031 ns, -0.779 ns, input handed on

The margin took 0.07 ns off the repaired global routes and none off the extraction, so it is no fix. It stays in flow/route.tcl so that main rebuilds the recorded runs, and runs.csv gives its effect. Run relayout-7-pd3 was stopped after its first ECO pass.

On both, the worst path takes an xnor2_1 of the cone through 0.131 pF round the macro (1.675 ns of slew, 1.337 ns), and a buf_4 after it takes 0.78 ns more. Every ECO pass finds the xnor2_1 as a weak driver and gives it a buf_8, and its repair then reads the path at -0.03 ns on its estimate, but its own routes read 0.7 ns worse again. relayout-8-pd3's second pass made the same moves on the same input and handed it on too. The last pass handed on -0.696 ns from -0.714 ns, and in doing so moved u_pd.tap[0].u_tap.u_gain.rdata[11] 600 um south to its SRAM's pin, with a clock buffer on the leaf clkbuf_own_0_652 (runs/reports/eco_relayout8_pd3.txt). The pass's rule hands on a result by setup and hold alone, so the leaf's long new wire went unseen.

``make signoff_pd3`` ended SIGNOFF FAIL (27 passed): slack stays open on signoff/pending's row for the setup miss (-0.696 ns, u_interp.x_valid to u_pd.mag_half[11], 44 endpoints), and clocks failed on 7 pins at 202.28 ps of slew at the typical corner, the sinks of that leaf. The clock report missed clk_dac insertion (2.242 to 2.969 ns, the moved register the latest) and skew (0.727 ns), and the other 12 project checks passed (runs/reports/make_signoff_relayout8_pd3.txt, signoff_relayout8_pd3.txt, clock_report_relayout8_pd3.txt). signoff/pending now lists all three misses. The outline is 1377.60 x 2196.18 um.

On relayout-8-pd3's final database (the hand-off's slow SPEF) the worst path shows where the time goes. u_interp.x_i[0] stands in the interpolator channel north of u_taps1, but the operand multiplexer and the first fifteen gates of the comparison stand south of the macro at x = 790 to 808 um, y = 1478 to 1504 um, beside u_adapt.adapt_ref_conj, the multiplexer's other input. An xnor2_1 there (791, 1504) drives the comparison's way back north through a buf_8 at (385, 1546), 200 um west of the macro's west end, and takes 1.34 ns. The rest of the comparison stands north of the macro at y = 1735 to 1788 um, with rebuffer chains of three buf_1, and the registers west of the west end. The cone therefore crosses the macro's end twice, once on x_i and once at the xnor2_1, and the routes round the end are what each estimate misses. A placement trial then took that way, on relayout-7-pd3's floorplan and not in the flow: the 264 cells of the registers' combinational fan-in cone were held FIRM in 17 columns west of the registers through global placement, and after it each of the 64 flops of u_interp.x_i, x_q and u_adapt.adapt_ref_conj got a buf_8 beside it that takes its net. The placement estimate's global route had no overflow, and the route stage's first global route 27, cleared by one round of buffers round a macro. The global routes then read -2.724 ns before repair and -0.946 ns after it, against relayout-7-pd3's -2.001 and -0.824 ns, so the trial was stopped there.

A trial of two more moves in the first ECO pass, on relayout-7-pd3's routed database and not in the flow, added a pad ahead of each clock leaf that drives only registers with a setup miss (one pad on three of the four magnitude leaves, which stood at 2.41 to 2.42 ns with over 1.0 ns of setup from the registers) and removed the 15 rebuffer cells on failing paths. Its estimate read -0.001 ns and its own routes -0.707 ns, so it was handed back too.

What went unchecked or stays weak
---------------------------------

- inbound_tx_pd3 is not signed off on the RTL of main, so no release 3.0 is cut. Its setup miss has now been attacked in four ways (the registers held, the cone held, the margin on the global routes, the cone held with strong drivers on its inputs), each without closing it, and every ECO pass misjudges the routes round u_taps1 by about 0.7 ns. The path is decided by where u_taps1 stands between the interpolator's outputs and the registers, so the floorplan of inbound_tx_pd3 is the place left to change.
- The ECO's hand-on rule reads setup and hold only, so a pass can break clock slew and insertion unseen, as relayout-8-pd3's last pass did.
- Under time_sync held high the servo drops a burst armed for t1 = 86, which falls due 66 cycles after the count's edge 0, while the table-access rule counts 65 cycles. held_time_sync uses t1 = 84, inside the window under either reading, and access_under_time_sync_train accepts either outcome at that edge.
- A due pass still waits for as long as time_sync stays high while an armed burst stands within soon's window, as the adaptation pass rule states. No table access waits then, since the first time_sync with an access waiting drops the burst.
- The stricter copy of the kit's antenna deck (sign-off's closing notes for ihp-sg13g2), run in KLayout on relayout-7's GDS, counts four gates over the cumulative ratio of 200: two at 258.2 (1069.3, 914 um) and two at 244.1 (200.5, 1956 um), above the 220 that those notes let stand. Release 2.1's inbound_tx had two at 249.8 at nearly the same place (1071.1, 917 um). Sign-off's antenna check passes, and no diode was added for them.
