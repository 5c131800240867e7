Run route-19: the low-power tree, SIGNOFF PASS with a clock report miss
=======================================================================

make signoff RUN=route-19 SIGNOFF_ARGS=--record in a fresh checkout of commit c7a2edf beside the locked limits, on a copy of route-18's build folder, so that synthesis to placement were reused and the tree stage and everything after it ran (6,398 s). The checkout was moved forward to commit 2d83093 while the router ran, before the first ECO pass: that commit changes only flow/eco.tcl, which no earlier stage reads, and the ECO stages ran with it (their logs name flow/eco.tcl among the changed inputs). The hand-off's manifest names commit 2d83093. This is the flow of release 1.1 with the tree stage of runs/clock-power-1.rst (trial F, windows 0.05 ns later, clk_bb and clk_adc with the builder's dummy loads) and the ECO's lookup of escaped names.

Verdicts
--------

.. code-block:: text

   sign-off (make signoff)   SIGNOFF PASS inbound_tx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   project checks            9 passed, 1 failed: clock_report (3 targets missed)

The record check wrote route-19's figures to the checkout's runs/signoff.csv; they were not committed, since a project check failed, so runs/signoff.csv stays release 1.1's. The run is not signed off by the project's rules.

What missed, and why
--------------------

The clock report (runs/reports/clock_report_route19.txt) puts u_capture.u_ref's clock pin at 2.195 ns and u_capture.u_fb's at 2.196 ns, 5 ps under the specification's 2.2 ns. Every other target is met: clk_dac 2.195 to 2.678 ns with skew 0.484 / 0.217 ns, clk_adc skew 0.421 ns, clk_bb 0.158 ns. The tree stage's log shows the cause: it left the capture branch from 2.225 ns, the two SRAMs 0.045 ns under their window of 2.27 to 2.38 ns, because the window was narrower than the longest pad (0.17 ns), so the balance found no room for one; the repairs after it and the routes took them 0.03 ns earlier (the tree-stage and routed clock paths to u_capture.u_ref agree within 3 ps at the slow corner). Commit after this run: the SRAM window is 2.24 to 2.41 ns, as wide as the longest pad. That change has not been routed.

Hold at the fast corner is +0.0386 ns, under release 1.1's +0.041 ns, which the job holds as the floor; setup is +0.0496 ns (release 1.1: +0.022). This is open with the clock report.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - route-19
   * - clock_power_mw (sign-off), share of power_mw
     - 11.06 of 22.36 mW (49%)
     - 5.99 of 17.24 mW (35%)
   * - sequential / combinational power
     - 8.69 / 2.33 mW
     - 8.63 / 2.34 mW
   * - Clock estimate at the workload's shares (scripts/clock_power.tcl, views' extraction)
     - 11.06 mW (sign-off's instance power)
     - 5.988 mW
   * - Tree cells: buf_16, buf_8, buf_4, buf_2; dummy loads
     - 1,057, 78, 387, 42; 499
     - 184, 90, 644, 75; 64 (clk_bb and clk_adc only)
   * - Pads
     - 302
     - 185
   * - Routed clock wire
     - 160.6 mm
     - 145.9 mm (two gate output nets not measured)
   * - Gates, slow corner
     - 0.44 to 0.73 ns
     - 1.06 to 1.72 ns (fast 0.46 to 0.72 ns)
   * - Enable setup slack at the gates, slow
     - 4.63 (tap1) to 5.16 ns (capture)
     - 5.31 (tap1) to 6.21 ns (reg)
   * - Setup / hold (sign-off)
     - +0.022 / +0.041 ns
     - +0.050 / +0.039 ns
   * - Ten worst setup endpoints
     - u_taps1 read data, +0.022 to +0.141 ns
     - u_taps1 read data rdata[15], [13], [1], [25], [12], [24] at +0.050 to +0.083 ns, the clk_adc MSB bounds at +0.147 and +0.170 ns, rdata[4] and [10]
   * - clk_dac insertion / skew slow, fast
     - 2.255 to 2.656 ns / 0.400, 0.243 ns
     - 2.195 to 2.678 ns / 0.484, 0.217 ns
   * - clk_adc skew slow
     - 0.446 ns
     - 0.421 ns
   * - Clock-pin slew, typical
     - 93.6 ps
     - 100.4 ps
   * - IR drop
     - 0.116%
     - 0.134%

The clock reconvergence on route-19's worst path was not read. The first ECO pass padded no early leaf, and kept the pad ahead of u_taps1 (read setup -0.048 ns before it, its clock pin at 2.281 ns); it buffered 86 drivers over its capacitance margin, the bus bits among them, and the read path met setup after the three passes.
