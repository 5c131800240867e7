Relayout with diodes at the SRAMs' edges, runs relayout-9 and relayout-9-pd3
=============================================================================

The stricter copy of the kit's antenna deck (sign-off's closing notes for ihp-sg13g2), in which a diode or a driver counts only from the metal that joins it to the gate, found two SRAM address nets of run relayout-7's GDS over the cumulative ratio of 200: u_capture.u_fb.u_macro/A_ADDR[4] at 259 and u_framer.u_buf.u_macro/A_ADDR[7] at 245, both on Metal3. Sign-off's antenna check and the flow's check_antennas passed them: they count the SRAM pins' LEF areas, not the metal inside the macro, nor which layer first joins a driver to the gate.

Three changes followed:

- flow/diodes.tcl puts an sg13g2_antennanp beside each SRAM input, outside the macro's keep-out on the pin's edge, and beside each gate input that an SRAM output drives. A pin whose net has a diode within reach (60 um at an SRAM pin, 40 um at a gate) gets none, and a tied SRAM input whose tie cell stands within 60 um of the pin is left alone, since the tie cell's output is a driver beside it. The route stage runs the step before its first global route and again after the repair on the global routes, and each ECO pass runs it for the cells it added or moved. Only the new diodes are legalised.
- The route stage takes up to three antenna repair rounds after detailed routing, not two. relayout-9's first route stage stopped with one net left after two rounds (below).
- The finish stage gives a cell whose name starts with a digit the prefix i\_. The ECO passes name their diodes after the pass (7_eco_diode_1), the netlist writer does not escape such a name, and relayout-9-pd3's first hand-off read-back stopped on it.

scripts/antenna_strict.sh makes the stricter deck at run time from the kit's own and runs it in KLayout, and scripts/antenna_strict.py judges the report: a gate from 200 to 220 may stand, any other item fails. ``make signoff`` runs it as the project's check antenna_strict beside sign-off, and ``make test`` sees it fail on a generated GDS with one bare gate at a ratio of 400 and pass the same gate with a diode (tests/cases/antenna_strict_bad).

Both levels were laid out again from synthesis at 7 threads, in clones side by side, with the RTL of commit 590a858. Synthesis, floorplan, scan, grid, placement and the tree are unchanged from relayout-7 and relayout-8-pd3 in their inputs; inbound_tx's netlist has relayout-7's checksum (de66e798...).

inbound_tx: run relayout-9
--------------------------

``make signoff RUN=relayout-9 RELEASE=3.0 SIGNOFF_ARGS=--record NUM_CORES=7`` in a clone. The first route stage, at commit 6d61730, left one antenna net after two repair rounds (u_pd.tap[0].u_tap.u_gain.din_q[8]'s D input, 250.6 on Metal3) and stopped (FLW-0054). At commit ee3f63e it ran again from the tree's database, took the same three detailed routes and a fourth, and ended with none. The finish stage ran at commit eaa07b0, and every later stage with it, so the hand-off's manifest names eaa07b0 (runs/reports/route_relayout9.txt, eco_relayout9.txt):

.. code-block:: text

   diodes at the SRAMs' edges (route): 788 added for 1346 SRAM inputs (754 tied beside their tie cell) and 288 gate inputs; farthest 51.5 um
   global route: overflow 0
   global timing clk_dac  slow  setup   -1.536 ns
   repair timing clk_dac  slow  setup   -0.375 ns
   diodes at the SRAMs' edges (route_repair): 46 added; farthest 58.2 um; 0 pins without one in reach
   antenna violations after detailed route 1 to 4: 30, 2, 1, 0 nets
   handed on: routed setup 0.372 ns from -0.734 ns at the start, hold 0.046 ns from -0.043 ns
   handed on: routed setup 0.345 ns from 0.372 ns at the start, hold 0.057 ns from 0.046 ns
   handed on: routed setup 0.359 ns from 0.345 ns at the start, hold 0.054 ns from 0.057 ns

Each ECO pass added 16 to 19 diodes. Its capacitance repair moves the loads of the u_interp tables' byte-mask nets (each drives eight SRAM pins) onto new buffers, and the pins on the new nets get a diode of their own; the old diodes stay on the nets before the buffers. The final database holds 1,131 antenna diodes: 834 at the SRAMs' edges from the route stage, 51 from the ECO passes, 206 from the route stage's antenna repairs and 40 from the ECO passes' repairs.

``make signoff`` ended **SIGNOFF PASS** (29 passed) with 16 figures written to runs/signoff.csv, and make's 14 checks, the sign-off and the project's 13, passed (runs/reports/make_signoff_relayout9.txt, signoff_relayout9.txt). The stricter antenna deck ran 20 minutes on 2 threads and reported no gate at all (runs/reports/antenna_strict_relayout9.txt):

.. code-block:: text

   slack       setup/func/slow_1p08V_125C : 0.074296 ns (at least 0), u_adc_port.wr_ptr[2]$_SDFFE_PP0P_/Q to u_adc_port.u_msb.stage1$_DFF_PN0_/D
   slack       hold/func/fast_1p32V_m40C : 0.060463 ns (at least 0), u_adc_port.fb_q[3]$_DFF_PN0_/Q to u_capture.u_ref.ren_q$_SDFF_PN0_/SCD
   electrical  capacitance/func/slow_1p08V_125C : 0 pins over; worst u_capture.u_ref.u_macro/A_DOUT[12] 49.65 fF (at most 64)
   SIGNOFF PASS inbound_tx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   gates over 220 or other rules: 0; gates from 200 to 220: 0
   ANTENNA STRICT PASS
   make signoff took 2801 s
   14 passed, 0 failed

.. list-table:: Runs relayout-7 and relayout-9 at inbound_tx (sign-off's figures, slow corner unless named)
   :header-rows: 1

   * - Figure
     - relayout-7
     - relayout-9
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup, worst endpoint
     - +0.068 ns (MSB bound)
     - +0.074 ns (MSB bound); clk_dac registers +0.359 ns on the last pass's routes
   * - Recovery
     - +0.651 ns
     - +0.579 ns
   * - Hold fast / slow
     - +0.060 / +0.191 ns
     - +0.060 / +0.223 ns
   * - Worst SRAM output, slow
     - 46.31 fF
     - 49.65 fF
   * - Power
     - 17.30 mW
     - 17.30 mW
   * - IR drop, worse rail
     - 0.137% (VSS)
     - 0.126% (VDD; VSS 0.121%)
   * - Clock-pin slew, typical
     - 96.8 ps
     - 96.8 ps
   * - clk_dac insertion, skew slow / fast
     - 2.243 to 2.575 ns, 0.332 / 0.182 ns
     - 2.262 to 2.638 ns, 0.376 / 0.182 ns
   * - clk_adc skew slow / fast, insertion
     - 0.197 / 0.098 ns, 0.728 ns
     - 0.196 / 0.103 ns, 0.724 ns
   * - clk_bb skew, insertion
     - 0.141 ns, 0.780 ns
     - 0.142 ns, 0.767 ns
   * - Gated clk_dac flops
     - 92.4% (3,980 of 4,309)
     - 92.4% (3,980 of 4,309)
   * - Cells (with buffers), cell area
     - 43,966 (91,856), 763,570 um2
     - 43,966 (91,856), 769,375 um2
   * - Antenna diodes
     - 216 (repairs only)
     - 1,131
   * - MSB copy selection
     - 2.48 sixteenths
     - 2.37 sixteenths
   * - Stricter antenna deck
     - 4 gates at 244.1 and 258.2
     - none reported
   * - Mutants caught, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20

The latest clk_dac sinks are framer flops at 2.638 ns, 0.062 ns under the ceiling of 2.7 ns, against relayout-7's 2.575 ns; the earliest is u_capture.u_fb's clock pin at 2.262 ns. The write pointer MSB's toggle lies between -2.63 and -0.87 sixteenths from the sampling edges of its synchronizers' first stages over both corners (scripts/msb_offset.tcl), at least 2.37 sixteenths from either edge against the 2 required. Pins, outline, supply straps, SRAM places and scan chains are those of relayout-7: the pin table that scripts/pin_table.py writes from the hand-off LEF is the same, line for line.

``signoff run signoff/inbound_tx.toml --release --out build/signoff/release`` on the same build ended SIGNOFF PASS (30 passed, the record compared 18 of 18; runs/reports/release_relayout9.txt). The clock report passes at both corners (runs/reports/clock_report_relayout9.txt), the hand-off read back with READBACK PASS (19 read), and its manifest names release 3.0, run relayout-9 and commit eaa07b0 (runs/reports/manifest_relayout9.txt, readback_relayout9.txt).

inbound_tx_pd3: run relayout-9-pd3
----------------------------------

``make signoff_pd3 RUN=relayout-9-pd3 RELEASE=3.0 SIGNOFF_ARGS=--record NUM_CORES=7`` in a second clone, beside relayout-9. Its route stage ran at commit 6d61730, whose flow/route.tcl takes at most two antenna repair rounds after detailed routing, and needed one: the detailed routes left 40 antenna nets and then none. The stage at ee3f63e would have taken the same steps, since the third round runs only on antennas left after the second. The ECO passes ran at 6d61730 too, whose flow/eco.tcl and flow/diodes.tcl main still holds. The first hand-off's read-back then stopped on the netlist (a diode named 7_eco2_diode_1), so the finish stage was mended (eaa07b0). make at eaa07b0 would have run the route stage again for its changed flow/route.tcl, and a start of it, stopped at once, removed the route stage's database and overwrote its report in the build folder; the figures below were read from that report before it was overwritten, and runs/reports holds no route report of this run. The stages from the finish stage on were then run at eaa07b0 by their make targets (run_finish, run_gds, run_views, run_clock_report, run_handoff) and scripts/signoff.sh, so the hand-off's manifest names eaa07b0 and run relayout-9-pd3.

.. code-block:: text

   diodes at the SRAMs' edges (route): 853 added for 1502 SRAM inputs (876 tied beside their tie cell) and 320 gate inputs; farthest 49.5 um
   global route: overflow 0
   global timing clk_dac  slow  setup   -2.747 ns
   magnitude registers repaired with 1.245 ns of setup uncertainty
   repair timing clk_dac  slow  setup   -0.235 ns
   diodes at the SRAMs' edges (route_repair): 81 added; farthest 55.2 um; 0 pins without one in reach
   antenna repair on global routes: 220 diodes
   antenna violations after detailed route 1 and 2: 40, 0 nets
   handed on: routed setup -0.049 ns from -0.546 ns at the start, hold 0.042 ns from -0.036 ns
   handed on: routed setup -0.027 ns from -0.049 ns at the start, hold 0.055 ns from 0.042 ns
   handed on: routed setup 0.018 ns from -0.027 ns at the start, hold 0.047 ns from 0.055 ns

The repair on the global routes read -0.235 ns against relayout-8-pd3's -0.756 ns from the same tree, and the extraction of the detailed routes -0.546 ns against -0.714 ns. The diodes are the only change to the placement ahead of the first global route, so the difference comes from the routes and repairs that follow from them; no run isolated the cause. Every ECO pass handed its routes on, and no pass moved a read register to its SRAM pin (runs/reports/eco_relayout9_pd3.txt).

scripts/signoff.sh on that build ran sign-off with signoff/pending's rows of relayout-8-pd3 in place. Sign-off failed only on those rows, since nothing failed under them any more ("nothing fails under the pending row ...: remove the row"), and the project's 14 checks passed, the clock report, the tap-depth check and antenna_strict among them (runs/reports/make_signoff_relayout9_pd3.txt, antenna_strict_relayout9_pd3.txt). signoff/pending was emptied (commit 8ce930e) and ``signoff run signoff/inbound_tx_pd3.toml --record`` ran again on the same build: it ended **SIGNOFF PASS (29 passed)** with its figures written to runs/signoff.csv (runs/reports/signoff_relayout9_pd3.txt).

.. list-table:: Runs relayout-8-pd3 and relayout-9-pd3 (sign-off's figures, slow corner unless named)
   :header-rows: 1

   * - Figure
     - relayout-8-pd3
     - relayout-9-pd3
   * - Setup, worst endpoint
     - -0.696 ns (u_interp.x_valid to u_pd.mag_half[11])
     - +0.018 ns (u_adapt.z_diff[9] to u_adapt.acc[389])
   * - Recovery
     - +0.410 ns
     - +0.141 ns
   * - Hold fast / slow
     - +0.044 / +0.202 ns
     - +0.059 / +0.209 ns
   * - Clock-pin slew, typical
     - 202.3 ps on 7 pins
     - 100.3 ps
   * - clk_dac insertion, skew slow / fast
     - 2.242 to 2.969 ns, 0.727 / 0.315 ns
     - 2.257 to 2.563 ns, 0.307 / 0.214 ns
   * - clk_adc skew slow / fast, insertion
     - 0.182 / 0.089 ns, 0.718 ns
     - 0.187 / 0.093 ns, 0.718 ns
   * - clk_bb skew, insertion
     - 0.032 ns, 0.739 ns
     - 0.034 ns, 0.715 ns
   * - Worst SRAM output
     - 46.5 fF
     - 45.8 fF
   * - Power / clock power
     - 18.31 / 6.48 mW
     - 18.31 / 6.47 mW
   * - IR drop, worse rail
     - 0.178% (VSS)
     - 0.183% (VSS; VDD 0.122%)
   * - Antenna diodes
     - not counted
     - 1,355
   * - MSB copy selection
     - not recorded here
     - 2.48 sixteenths
   * - Stricter antenna deck
     - not run
     - none reported

The scan chains hold 5,668 flops (chains 0 to 4 of 843 clk_dac flops, chain 5 of 839, chain 6 of 226 clk_adc flops and chain 7 of 388 clk_bb flops), and every chain shifts (scripts/scan_shift.py). Outline, pins and SRAM places are those of relayout-8-pd3 (1377.60 x 2196.18 um).


Not done, and weaknesses
------------------------

- No release 3.0 is cut: the hand-offs name release 3.0, but release 2.2 stays the released hand-off of both levels.
- relayout-9-pd3 was not made by one make run at one commit: its route and ECO stages ran at 6d61730 and the rest at eaa07b0 by their make targets, and make at main would run its route stage again for the third antenna round in flow/route.tcl. That round runs only when two leave an antenna, which this run's did not, but no rebuild at main has shown that the result is the same.
- relayout-9-pd3's route report in the build folder was overwritten, so runs/reports holds none; the figures above were read from it before.
- The stricter antenna deck is a project check and not sign-off's: sign-off's own antenna check passes with or without the diodes. It takes about 20 minutes a level.
- Each ECO pass that moves an SRAM's loads onto new buffers adds diodes on the new nets and leaves the old ones on the nets before the buffers, where they serve no SRAM pin.
- A tied SRAM input gets no diode when its tie cell stands within 60 um; the reach is a judgement, not a rule of the kit, and only the stricter deck's report (no gate) stands behind it.
