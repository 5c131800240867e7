Run clock-power-1: trial trees for clock power
==============================================

Trials of the tree stage (flow/cts.tcl) on the placed database of the release 1.1 run (commit 76a5270, 8 threads, the placement of route-15 and route-16). Each trial ran flow/cts.tcl by hand with OpenROAD at 2 or 4 threads in a build folder of its own, and scripts/clock_power.tcl and scripts/clock_report.tcl then read its tree-stage database with the flow's calibrated placement estimate (clock wire 0.8 ohm and 0.18 fF a um, times 1.12 at the slow corner). No trial was routed; the chosen tree was routed in run route-17.

The power figure of a trial is scripts/clock_power.tcl's: the clock network (every buffer and clock gate that drives a clock net, the flops' clock pins counted in the net that drives them) at the typical corner with every clock gate open, two transitions a cycle at the SDC's periods. It is not sign-off's figure, which runs the workload with its gating; it ranks trees on one placement. Release 1.1's sign-off gives clock_power_mw 11.06 of 22.36 mW (49%).

Why the power went where it went
--------------------------------

On trial A, the tree stage of release 1.1 as it stands, the estimate is 29.30 mW. By cell kind (a one-off breakdown in the same session): the builder's inner buffers, 659 sg13g2_buf_16, take 17.2 mW; leaf buffers, 331 of them sg13g2_buf_16, 7.0 mW; 499 dummy loads 1.9 mW; 303 pads 1.8 mW. The builder's H-tree splits in two at each level, so a region of a thousand flops is eight levels of sg13g2_buf_16 deep below its gate: 1.6 to 1.9 ns of the insertion lay below the gates, which stood at 0.46 to 0.76 ns (slow corner estimate), and two levels of the tree drove only two loads each.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree below the clk_dac gates
     - Clock estimate, gates open
     - Tree cells (no dummy loads)
     - Pads
     - Decision
   * - A
     - release 1.1's stage: the builder's H-tree of sg13g2_buf_8 and buf_16, dummy loads, pads to the windows
     - 29.30 mW
     - 1,435: 1,057 buf_16, 78 buf_8, 386 buf_4, 42 buf_2 (and 499 dummy loads)
     - 303
     - reference
   * - B
     - A without dummy loads
     - 26.75 mW
     - 1,284: 1,048 buf_16
     - 151
     - kept: dummy loads only trim the builder's own balance
   * - C
     - B, each builder buffer resized to the smallest size whose edge at its loads OpenSTA reads within 0.15 ns
     - not taken
     - 944 buf_16 to buf_2 or buf_4
     - 
     - rejected: the branches spread to 2.3 to 4.2 ns. In that session OpenSTA read 0.035 to 0.036 ns at the loads of every inner buffer whatever its size, as if their nets had no wire; the same query on a saved tree-stage database read 0.63 ns for a buf_2 at the adaptation tree's root. The cause was not found. Sizing now goes by the Liberty's edge and the net's own wire (flow/cts.tcl, tree buffer sizes)
   * - D
     - B with the Liberty sizing (0.12 and 0.10 ns) on the builder's H-tree, and a shared trunk delay
     - not taken
     - 525 to buf_4, 340 to buf_2 (0.12 ns)
     - 
     - rejected: with eight levels of small buffers the framer, interpolator, adaptation and tap branches already reached the top of the window before any trunk delay (room 0.02 to 0.08 ns), so the gates could not move later
   * - E
     - trees of eight loads a buffer at every level, sized by the Liberty's edge at 0.12 ns (0.10 ns in a twin), trunk delay at the pin, pads ahead of gates
     - 13.29 mW (13.75 mW at 0.10 ns)
     - 1,066: 177 buf_16, 90 buf_8, 705 buf_4, 85 buf_2
     - 261
     - kept; the 0.10 ns twin costs 0.46 mW more for no gain in the windows
   * - F
     - E with each subtree's SRAMs held to their own window in the balance
     - 13.14 mW
     - 1,029: 177 buf_16, 89 buf_8, 687 buf_4, 67 buf_2
     - 224
     - routed as route-17, with the SRAM window moved from 2.18 to 2.22 ns (u_taps1's pin at 2.140 ns)

Trial F against A in detail (slow and fast corner estimates on the tree-stage database, clock report of scripts/clock_report.tcl):

.. list-table::
   :header-rows: 1

   * - Figure
     - A (release 1.1's tree stage)
     - F
   * - Clock estimate, gates open
     - 29.30 mW: clk_dac trunk 2.69, adapt 7.11, tap0 5.41, tap1 4.07, framer 2.45, interp 2.21, capture 1.64, fb 0.53, reg 0.47, clk_adc 1.76, clk_bb 0.96
     - 13.14 mW: clk_dac trunk 1.37, adapt 2.74, tap0 2.13, tap1 1.41, framer 0.88, interp 1.02, capture 0.65, fb 0.18, reg 0.17, clk_adc 1.73, clk_bb 0.88
   * - Clock wire, half perimeter of the clock nets
     - 130.7 mm
     - 112.4 mm
   * - Gates (slow / fast)
     - 0.46 to 0.76 / 0.20 to 0.33 ns
     - 0.97 to 1.63 / 0.42 to 0.68 ns
   * - clk_dac sinks (slow / fast)
     - 2.213 to 2.495, skew 0.282 / 0.931 to 1.051, skew 0.120 ns
     - 2.140 to 2.488, skew 0.349 / 0.875 to 1.071, skew 0.196 ns
   * - SRAM clock pins against their region's flops (slow)
     - u_taps1 2.386 within 2.324 to 2.412; tap0's 2.376 within 2.324 to 2.465
     - u_taps1 2.140 against 2.329 to 2.449; tap0's 2.235 against 2.307 to 2.438
   * - clk_adc / clk_bb skew (slow)
     - 0.378 / 0.170 ns
     - 0.375 / 0.178 ns
   * - Enable setup slack at the gates (slow)
     - 4.60 (tap1) to 5.18 ns (capture)
     - 5.00 (tap1) to 6.08 ns (capture)
   * - Worst clk_dac setup path before routing
     - +0.023 ns at scan_out[5], no clock reconvergence (a port)
     - -0.004 ns at u_adapt.acc[90], clock reconvergence 0.138 ns
   * - Ten worst setup endpoints before routing
     - the clk_adc MSB bounds (-0.034, -0.033 ns), scan_out[5] (+0.023), u_pd tap 0 ii_low[22] (+0.035) and adaptation accumulators
     - the clk_adc MSB bounds (-0.030, -0.015 ns), u_adapt.acc[90] (-0.004), acc[89] (+0.009), scan_out[4] (+0.039), acc[91], u_pd tap 0 ii_low[22], acc[275], acc[273], ii_low[21]

The MSB bounds are mended by the routed ECO in every run since route-13. Trial F's full outputs are excerpted in runs/reports/clock_power_trials.txt.

Routed
------

Trial F was routed as route-17 (stopped in its last ECO pass, runs/route-17.rst) and taken to sign-off as route-18 (runs/route-18.rst): clock_power_mw 6.12 against release 1.1's 11.06 (-45%), power 17.33 against 22.36 mW, and scripts/clock_power.tcl's estimate at the workload's shares read 6.117 mW on route-18's final database against sign-off's 6.116 mW. On release 1.1's final database, with sign-off's typical extraction, the estimate with every gate open was 28.98 mW, and sign-off's power of the same 1,935 tree cells was 11.062 mW, its clock_power_mw to the last digit, so the tree cells that the script counts are sign-off's clock group. The workload's share per region (runs/reports/clock_duty_release11.txt) runs from 0.086 (adaptation) to 1.25 (feedback region) and 1.0 on the three trunks; trial A's tree-stage database at those shares read 11.12 mW.

route-18 was not signed off (one bus bit at 305.3 fF that the ECO could not find by name, clk_adc skew 0.514 ns without the builder's dummy loads, clk_dac from 2.190 ns). Commits c7a2edf and 2d83093 mend the three at their causes, and run route-19 routes the tree again.

Run route-19 (runs/route-19.rst) routed the tree with those fixes: SIGNOFF PASS at sign-off with clock_power_mw 5.99 of 17.24 mW (the estimate read 5.988 mW), but the project's clock report missed the 2.2 ns floor at the two capture SRAMs (2.195 and 2.196 ns), and hold at the fast corner (+0.039 ns) stands under release 1.1's +0.041 ns. The SRAM window was then widened to the longest pad, which route-20 routed.

Run route-20 (runs/route-20.rst) routed the tree with the SRAM window of 2.24 to 2.41 ns and the ECO's hold margins of 0.06 and 0.045 ns: SIGNOFF PASS with every project check passing, and its figures are the record in runs/signoff.csv. It decides the job: clock_power_mw 5.98 mW against the 8.30 mW asked for.

Before and after: release 1.1 against route-20
----------------------------------------------

Release 1.1's figures are those of run release-1.1 (runs/release-1.1.rst, runs/reports/clock_report_release11.txt, and the estimate on its final database above). Route-20's come from its sign-off (runs/reports/signoff_route20.txt, report.json), its clock report on sign-off's extraction (runs/reports/clock_report_route20.txt), and scripts/clock_power.tcl on its final database with the views' extraction at the workload's shares (runs/reports/clock_power_route20.txt, which read 5.979 mW against sign-off's 5.978 mW).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - route-20
   * - clock_power_mw (sign-off), share of power_mw
     - 11.06 of 22.36 mW (49%)
     - 5.98 of 17.23 mW (35%), -46%
   * - sequential / combinational / macro power (sign-off)
     - 8.69 / 2.33 / 0.28 mW
     - 8.63 / 2.34 / 0.28 mW
   * - Clock estimate per region at the workload's shares (mW)
     - 11.06 in all
     - 5.979: clk_dac trunk 1.186, tap0 0.698, tap1 0.405, adapt 0.226, fb 0.217, interp 0.171, capture 0.125, reg 0.125, framer 0.119, clk_adc 1.765, clk_bb 0.942
   * - Tree cells: buf_16, buf_8, buf_4, buf_2; dummy loads
     - 1,057, 78, 387, 42; 499
     - 183, 91, 648, 75 (and 54 clock inverters, 8 gates); 64 (clk_bb and clk_adc only)
   * - Pads
     - 302
     - 189
   * - Routed clock wire
     - 160.6 mm
     - 145.2 mm (the two tap gates' output nets not measured: escaped names)
   * - Gates (slow / fast)
     - 0.44 to 0.73 / 0.20 to 0.33 ns
     - 1.06 to 1.72 / 0.46 to 0.72 ns
   * - Enable setup slack at the gates (slow)
     - 4.63 (tap1) to 5.16 ns (capture)
     - tap0 5.246, tap1 5.269, framer 5.478, interp 5.636, adapt 5.637, fb 5.678, capture 6.192, reg 6.235 ns
   * - clk_dac sinks, slow / fast
     - 2.255 to 2.656, skew 0.400 / 0.962 to 1.205, skew 0.243 ns
     - 2.259 to 2.676, skew 0.417 / 0.949 to 1.137, skew 0.187 ns
   * - Per region, slow (fast): earliest to latest sink
     - framer 2.360-2.514 (1.015-1.082), interp 2.380-2.467 (0.993-1.071), tap0 2.255-2.418 (0.968-1.053), tap1 2.262-2.388 (0.967-1.028), capture 2.360-2.424 (0.997-1.034), adapt 2.302-2.383 (0.991-1.033), fb 2.278-2.656 (0.962-1.205), reg 2.389-2.411 (1.007-1.022)
     - framer 2.384-2.676 (1.024-1.137), interp 2.392-2.572 (0.991-1.074), tap0 2.301-2.480 (0.971-1.057), tap1 2.325-2.451 (0.980-1.035), capture 2.331-2.496 (0.985-1.043), adapt 2.261-2.428 (0.990-1.055), fb 2.395-2.606 (0.949-1.079), reg 2.416-2.490 (1.011-1.036)
   * - SRAM clock pins (slow) against their region's flops
     - 2.290 to 2.421 ns; u_taps1 2.421 within its flops' 2.380 to 2.467
     - 2.310 to 2.439 ns; u_taps1 2.392 ahead of its region's flops (from 2.499); framer 2.384 ahead of 2.529; capture 2.331 and 2.333 ahead of 2.373; u_taps0 2.439, 0.060 ahead of the same flops; tap0's 2.310 within its flops' 2.301 to 2.480
   * - clk_adc / clk_bb skew (slow)
     - 0.446 / 0.164 ns
     - 0.423 / 0.157 ns
   * - Clock-pin slew (sign-off's clock_slew_ps)
     - 93.6 ps
     - 102.5 ps
   * - Setup / hold (sign-off)
     - +0.022 / +0.041 ns
     - +0.044 / +0.056 ns
   * - Worst clk_dac setup path and its clock reconvergence
     - u_taps1 A_DOUT[25] to rdata[25], +0.022 ns, reconvergence 0.173 ns (runs/reports/worst_paths_route15.txt)
     - u_reg_port.acc_addr[0] to answer_rdata[29], +0.044 ns on the views' extraction, reconvergence 0.205 ns: the gate of the register region stands at 1.72 ns and launch and capture share the trunk and the gate
   * - Ten worst setup endpoints (views' extraction)
     - u_taps1 read data, +0.022 to +0.141 ns
     - u_reg_port.answer_rdata[29] +0.044; u_taps1 rdata[24], [10], [1], [12], [15], [25], [13] at +0.058 to +0.135; the clk_adc MSB bounds at +0.156 and +0.170; rdata[4] +0.170 ns

The worst path of route-20 runs through four sg13g2_buf_1 fanout buffers of the placement stage's repair (2.39 ns of its 7.4 ns of data path); it meets timing, and is listed as a weakness. The ECO still makes one kind of clock move: its first pass upsized two tap drivers from sg13g2_buf_8 to sg13g2_buf_16 (tap_ungated_centre and tap_framer_drive, read from 7_route.odb against 7_eco.odb), because their routed sinks' slew exceeded the ECO's 0.17 ns bound, which the tree stage's wire model did not foresee; it padded no early leaf and removed no pad (7_eco.txt: pad_2 ahead of u_taps1 kept, since the pin would fall under 2.25 ns without it).
