Relayout from RTL, runs relayout-3 and relayout-5-pd3
=====================================================

Runs relayout-2 and relayout-4-pd3 left three faults of the flow open: the test_mode net missed the slow corner's slew limit at inbound_tx, and at inbound_tx_pd3 the magnitude registers were split across u_interp.u_taps1 and the first ECO pass stopped in its incremental global route. The flow now mends all three, and a fourth fault that the mends uncovered (nets that a macro cuts off on both L-shaped ways, left over capacity by the global route). Both levels were laid out again from synthesis with the same RTL as relayout-2, at 7 threads side by side on the machine's 15 cores, from commit 5eeba4b.

inbound_tx_pd3 is signed off: its make signoff_pd3 ended SIGNOFF PASS with the locked limits, and the project's checks passed 14 of 14. inbound_tx is not: its sign-off ended SIGNOFF FAIL on one LVS short and one SRAM output pin over its capacitance limit, and its clock report misses the clk_dac insertion ceiling by 0.026 ns. No release is cut, and release 2.2 stays the signed-off hand-off of both levels.

What changed in the flow
------------------------

- **test_mode's net** (flow/common.tcl, repair_electrical). repair_design leaves alone a net that case analysis holds constant, and so do OpenSTA's capacitance and fanout checks, while sign-off judges the net's slew in each mode. A trial on relayout-2's database after its second ECO pass, with the placement estimate: repair_design with test_mode held at 0 inserted no buffer on port_buf_test_mode_net, and ``report_check_types`` listed no capacitance or fanout miss on it; with the case analysis lifted it listed fanout 21 against 8 and 0.73 pF against 0.60 pF on port_buf_test_mode/X, and repair_design inserted five buffers on two nets. The electrical repairs of placement, routing and each ECO pass now run with the case analysis lifted and set again after them, so the timing repairs still see test_mode at 0.
- **Magnitude registers** (flow/place.tcl). In relayout-4-pd3 placement split u_pd.mag_max and mag_half and their comparison cone across u_taps1, 130 to 220 um east of its west end (y = 1402 to 1512 and 1742 to 1833 um). The path from u_interp.x_i read -2.525 ns on the route stage's extraction: a nand4_1 drove 0.176 pF with 3.1 ns of slew, a buf_1 at the end of a chain of twelve repair buffers 0.195 pF. The 31 registers are now held in one block beside u_taps1's west end through global placement, as the ADC FIFO's are held in the capture channel, and freed with them. After the tree the worst clk_dac slack on the estimate was +0.130 ns at inbound_tx_pd3 (relayout-4-pd3: -0.129 ns with 23 failing endpoints, all magnitude registers) and +0.163 ns at inbound_tx.
- **Ways round a macro in the ECO** (flow/ways.tcl, flow/eco.tcl). On relayout-4-pd3's routed database the ECO's first pass was run again with one thread, and the nets that left the incremental global route over capacity were read from a global route of the unrouted nets: two nets only, cap_7_eco_55_net20614 and cap_7_eco_16_net20575, 27 congested cells each. Each was a capacitance buffer (buf_8) put halfway between u_interp.x_i[12] or [13], north of u_taps1, and a load in the capture channel, south of u_capture.u_ref. The halfway point lay on u_taps1, legalization moved the buffer back beside the driver (218.8 um), and the two-pin net from there had a macro on both of its L-shaped ways. A capacitance buffer now stands beside the crossed macro's end when both ways are blocked, from where the driver and the loads each have a free way, and halfway along a free way when only the straight halfway point lies on a macro. The same pass with this rule completed its incremental global route (20 of its 92 buffers went round a macro's end).
- **Ways round a macro in routing** (flow/route.tcl). The first start of relayout-5-pd3 (commit ff3a42a) left 216 overflow after its first global route, on eight nets that the buffer moves of relayout-2-pd3 do not reach: an inverter in the interpolator channel driving a gate in the capture channel (_030185_), an xnor2 below u_taps1 driving a gate above it (_015289_), u_capture.x_q[9] to [11], adapt_ref_conj[11] and two of acc_wdata's repair buffers. No buffer moved, the second route left 108, and the stage stopped (FLW-0051). On each net of the congestion report, the loads that a macro cuts off from the driver on both L-shaped ways now get a buffer beside the crossed macro's end, and the design is routed again, up to three rounds. The buffer moves and this rule share flow/ways.tcl, where an SRAM's pin counts from its edge.

The first start of relayout-3 (commit ff3a42a) was stopped in its detailed route when flow/route.tcl changed. Both runs then continued at commit 5eeba4b, reusing every stage before routing by content.

inbound_tx: run relayout-3
--------------------------

Placement held the magnitude registers west of u_taps1 (east edge of the block at 470.1 um, from y = 1444.0 um). The first global route left no overflow, so the new rounds were not taken. The timing on the global routes read -2.277 ns at the slow corner before repair (relayout-2: -0.518 ns) and -0.024 ns after it (-0.016 ns). Detailed routing ended with 0 violations and no antenna net after three passes, with 199 diodes (runs/reports/route_relayout3.txt).

The three ECO passes (runs/reports/eco_relayout3.txt):

.. code-block:: text

   handed on: routed setup -0.115 ns from -0.671 ns at the start, hold 0.026 ns from -0.019 ns
   handed on: routed setup 0.200 ns from -0.115 ns at the start, hold 0.057 ns from 0.026 ns
   handed on: routed setup 0.137 ns from 0.200 ns at the start, hold 0.058 ns from 0.057 ns

The first pass put 57 capacitance buffers: 24 straight halfway, 3 halfway along a free way and 30 round a macro's end. The worst clk_dac paths after it ran into the magnitude registers from u_adapt.adapt_update through the operand select (-0.115 ns), which placement's anchor made longer than relayout-2's.

``make signoff RUN=relayout-3 RELEASE=3.0 SIGNOFF_ARGS=--record`` ended with SIGNOFF FAIL (27 passed, 1,348 s), and the project's checks passed 11 of 13 (runs/reports/make_signoff_relayout3.txt, signoff_relayout3_failed.txt):

.. code-block:: text

   FAIL lvs shorts: 1 shorts: net12971 [_114705_/A2 (190.32, 274.05)] with _035969_ [_121854_/Y (81.60, 251.37)]
   FAIL electrical capacitance/func/slow_1p08V_125C: 1 pins over; worst u_capture.u_ref.u_macro/A_DOUT[13] 65.32 fF (at most 64)
   MISS clk_dac: insertion 2.315 to 2.726 ns at the slow corner, outside 2.20 to 2.70 ns

- The test_mode net passes: the electrical check's worst slew at the slow corner is now u_pd.tap[0].u_tap.u_gain.u_macro/A_ADDR[7] at 0.484 ns against 0.595 ns.
- The short joins net12971 (place12972's output, seven gate inputs around x = 75 to 190 um, y = 232 to 274 um) and _035969_ (_121854_'s output, two gate inputs beside it). Both nets end on the same two cells, _121856_ (nor3_1, pins B and C) and _122006_ (o21ai_1, pins A2 and B1), each through a Via1 on its own pin. The router reported no violation and the DRC check passes. A KLayout connectivity trace of the final GDS over GatPoly, Cont, Metal1 to Metal5 and their vias, pin shapes included, keeps the two nets apart, so the short lies in a layer that the trace leaves out or in the sign-off's own extraction. Where it lies was not found.
- u_capture.u_ref's A_DOUT[13] drives 65.32 fF at the slow corner against the SRAM's 64 fF. The last ECO pass reads the SRAM pins over their limit on the routes of the pass before it and then routes every net again; that route added the excess, and nothing reads the pin after it.
- The clock report's miss is the adapt region: the 294 flops below pad_104, a tree-stage pad (buf_4, 0.203 ns) between tap_adapt_main and clkbuf_own_2_326, arrive at 2.769 to 2.862 ns (late arrival) at the slow corner, and the region's latest midway figure is 2.726 ns. The subtree's first buffer, clkbuf_own_2_326 (buf_16), stands at (468, 1440) um, beside the magnitude registers' block, and reaches leaves from y = 1300 to 1905 um on both sides of u_taps1's west end; one stage of it takes 0.354 ns. Less the pad's 0.203 ns, the latest of the 294 would arrive at 2.659 ns; that figure is arithmetic on this extraction, not a run. The flow has no step that removes a pad ahead of a branch that the routes made late, and none was made by hand.

Its other figures are in the table below. The hand-off was collected and read back (READBACK PASS), and its manifest names release 3.0, run relayout-3 and commit 5eeba4b (runs/reports/manifest_relayout3.txt).

inbound_tx_pd3: run relayout-5-pd3
----------------------------------

Placement held the magnitude registers west of u_taps1 (east edge at 566.6 um, from y = 1595.2 um). After the tree the worst clk_dac slack on the estimate was +0.130 ns. The first global route left 216 overflow on the eight nets of runs/reports/route_congestion_relayout5_pd3.txt, and no buffer moved. Three rounds then put buffers beside u_taps1's west end (x = 571.6 um) on the nets of each congestion report (runs/reports/route_relayout5_pd3.txt):

.. code-block:: text

   global route: overflow 216 (most in a cell 0 horizontal, 2 vertical), 606 s
   buffers moved beside their drivers: 0
   nets of the congestion report given a buffer round a macro: 8
   global route after round 1: overflow 81 (most in a cell 0 horizontal, 1 vertical), 268 s
   nets of the congestion report given a buffer round a macro: 3
   global route after round 2: overflow 54 (most in a cell 0 horizontal, 1 vertical), 286 s
   nets of the congestion report given a buffer round a macro: 2
   global route after round 3: overflow 0 (most in a cell 0 horizontal, 0 vertical), 55 s

The timing on the global routes read -3.84 ns at the slow corner before repair and -0.031 ns after it (relayout-4-pd3: -2.3 and -1.046 ns). Detailed routing ended with 0 violations and no antenna net after three passes, with 285 diodes. The three ECO passes each completed their incremental global route (runs/reports/eco_relayout5_pd3.txt):

.. code-block:: text

   handed on: routed setup -0.013 ns from -1.201 ns at the start, hold 0.029 ns from -0.017 ns
   handed on: routed setup 0.169 ns from -0.013 ns at the start, hold 0.058 ns from 0.029 ns
   handed on: routed setup 0.089 ns from 0.169 ns at the start, hold 0.046 ns from 0.058 ns

The first pass put 110 capacitance buffers, 73 of them round a macro's end; the second 44 (12) and the last 11 (4). ``make signoff_pd3 RUN=relayout-5-pd3 RELEASE=3.0 SIGNOFF_ARGS=--record`` ended with SIGNOFF PASS (29 passed, 1,757 s), every check applicable, and the project's checks passed 14 of 14, the clock report and the tap-depth check among them (runs/reports/make_signoff_relayout5_pd3.txt, clock_report_relayout5_pd3.txt). The hand-off read back with READBACK PASS, and its manifest names release 3.0, run relayout-5-pd3 and commit 5eeba4b (runs/reports/manifest_relayout5_pd3.txt). Its recorded figures replace release 2.1's rows of inbound_tx_pd3 in runs/signoff.csv.

.. list-table:: Release 2.2 against run relayout-5-pd3 at inbound_tx_pd3 (sign-off's figures, slow corner unless named)
   :header-rows: 1

   * - Figure
     - release-2.2-pd3
     - relayout-5-pd3
   * - Setup, worst endpoint
     - +0.085 ns (MSB path, 1.0 ns bound)
     - +0.090 ns (u_adapt.adapt_ref_conj[4] to u_pd.mag_half[2])
   * - Recovery
     - +0.836 ns
     - +0.610 ns
   * - Hold fast / slow
     - +0.054 / +0.203 ns
     - +0.060 / +0.177 ns
   * - Power / clock power
     - 18.09 / 6.34 mW
     - 18.20 / 6.42 mW
   * - IR drop, worse rail
     - 0.128% (VDD)
     - 0.128% (VSS)
   * - clk_dac insertion, skew slow / fast
     - 2.251 to 2.578 ns, 0.327 / 0.138 ns
     - 2.215 to 2.588 ns, 0.373 / 0.208 ns
   * - clk_adc skew slow / fast, insertion
     - 0.183 / 0.094 ns, 0.716 ns
     - 0.188 / 0.092 ns, 0.719 ns
   * - Gated clk_dac flops
     - 93.5% (4,724 of 5,054)
     - 93.5% (4,725 of 5,055)
   * - Cells (with buffers), registers
     - 54,355 (113,165)
     - 54,298 (113,053), 5,669
   * - Die
     - 1382.40 x 2203.74 um
     - 1381.44 x 2203.74 um
   * - Scan chains
     - 5,667 flops
     - 5,668 flops
   * - Mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 27 of 30 / 18 of 20

The die is 0.96 um narrower than release 2.2's, since the floorplan sizes the core from the synthesized area, so the LEF, pins and straps differ from release 2.2's and the integration notes' tables do not apply to it.


.. list-table:: Release 2.2 against runs relayout-2 and relayout-3 at inbound_tx (sign-off's figures, slow corner unless named)
   :header-rows: 1

   * - Figure
     - release-2.2
     - relayout-2
     - relayout-3
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (slew, crossing)
     - SIGNOFF FAIL (lvs, capacitance)
   * - Setup, worst endpoint
     - +0.0136 ns (recovery)
     - +0.080 ns (MSB path, 1.0 ns bound)
     - +0.079 ns (MSB path, 1.0 ns bound)
   * - clk_dac data / recovery (flow's last pass)
     - +0.129 / +0.0136 ns
     - +0.674 / +0.935 ns
     - +0.137 / +0.937 ns
   * - Hold fast / slow
     - +0.065 / +0.220 ns
     - +0.067 / +0.211 ns
     - +0.059 / +0.179 ns
   * - Power / clock power
     - 17.50 / 6.42 mW
     - 17.48 / 6.37 mW
     - 17.41 / 6.25 mW
   * - IR drop, worse rail
     - 0.126% (VSS)
     - 0.138% (VSS)
     - 0.132% (VSS)
   * - clk_dac insertion, skew slow / fast
     - 2.265 to 2.567 ns, 0.301 / 0.186 ns
     - 2.280 to 2.605 ns, 0.326 / 0.190 ns
     - 2.315 to 2.726 ns, 0.411 / 0.238 ns
   * - clk_adc skew slow / fast, insertion
     - 0.185 / 0.097 ns
     - 0.205 / 0.102 ns, 0.736 ns
     - 0.192 / 0.099 ns, 0.728 ns
   * - Gated clk_dac flops
     - 92.4% (3,979 of 4,308)
     - 92.4% (3,980 of 4,309)
     - 92.4% (3,980 of 4,309)
   * - Cells (with buffers), registers
     - 44,296 (92,514)
     - 44,360 (92,645), 4,923
     - 44,360 (92,645), 4,923
   * - Die
     - 1284.48 x 2048.76 um
     - 1284.96 x 2048.76 um
     - 1284.96 x 2048.76 um
   * - Scan chains
     - 4,921 flops, chain 3 at 720
     - 4,922 flops, six clk_dac chains of 718
     - 4,922 flops, six clk_dac chains of 718

What went unchecked or stays weak
---------------------------------

- inbound_tx is not signed off, so no release is cut and release 2.2 stays the hand-off of both levels; inbound_tx_pd3's new layout is signed off as a run only.
- The LVS short at inbound_tx is not located, and no step of the flow would find such a short before sign-off.
- No step re-reads the SRAM output pins after the last pass's route, and none removes a pad ahead of a clk_dac branch that the routes made late. A timing query on relayout-3's final database with its extraction, made without any change, read the worst setup slack into the 294 flops below pad_104 at +3.442 ns (slow corner, a recovery path) and the worst hold slack from them at +0.184 ns (fast corner), against the pad's 0.203 ns at the slow corner; its delay at the fast corner was not read, and taking it out was not tried.
- The magnitude anchor made the interpolator-to-magnitude path at inbound_tx longer: the worst clk_dac paths after the first ECO pass run into those registers, where relayout-2's ran elsewhere.
- The new routing rounds act only on the nets that the congestion report names, so each round can bring the next nets of the same kind to light (8, 3 and 2 buffers at inbound_tx_pd3). Three rounds sufficed here; a layout that needs more stops the stage.
- flow/route.tcl and flow/eco.tcl each keep their own loop over a net's driver and loads, as flow/cts.tcl does.
- The table-access bound, the uncertain clk_bb edge at a clk_dac reset and the simulation-only bounds stand as runs/relayout-2.rst lists them.
- The stricter copy of the kit's antenna deck (antenna.drc with the diode exemption taken out, as ``signoff help closing`` gives it for IHP SG13G2; KLayout, 20 minutes a level) was run on relayout-5-pd3's hand-off GDS. It marks three pairs of gate polygons under Ant.b, at cumulative ratios of 209.6, 209.8 and 200.2 against 200, with no diode. They lie inside the outlines of u_interp.u_taps0, u_interp.u_taps1 and u_capture.u_fb, at the same place in each, and most of each ratio comes with Metal4. Which of the block's nets they belong to was not traced. On relayout-3's hand-off GDS it marks five groups, eleven gate polygons, at 200.2 to 208.4: four inside u_interp.u_taps0, u_interp.u_taps1, u_capture.u_ref and u_capture.u_fb, and one of three polygons in the gain channel at (1073, 515) um, at 200.2. ``signoff help closing`` says that a ratio up to 220 against the limit of 200 may stand; none of these is repaired.
