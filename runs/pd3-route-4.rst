inbound_tx_pd3 with the pinless gaps closed
===========================================

Run pd3-route-4 built inbound_tx_pd3 beside run tx-route-3, in a fresh checkout with an empty build folder at 8 threads: ``make signoff_pd3 RUN=pd3-route-4 SIGNOFF_ARGS=--record``. It started at commit d182fd4 and was taken from its ECO stage at commits ed2c6d5, b64c3d0 and 2c31f1c, as run tx-route-3 was (runs/tx-route-3.rst gives why). The stages before the ECO were reused by content, with the same inputs at each of these commits. Routing took 2,014 s.

Verdict
-------

**SIGNOFF FAIL** on electrical alone, 28 passed (runs/reports/make_signoff_pd3_route4.txt). Slack passes: setup +0.014 ns and hold +0.045 ns at sign-off, power 18.08 mW of which the clock network 6.25 mW (release 2.0: 6.52 mW). The project's checks passed 12 of 14: sign-off and the clock report, which misses the clk_dac ceiling, failed. The MSB copy selection keeps 2.48 sixteenths (runs/reports/msb_offset_pd3_route4.txt). The figures were not recorded.

.. code-block:: text

   SIGNOFF FAIL inbound_tx_pd3 (not signed off): 28 passed; failed: electrical
   FAIL  electrical   13 of 19 items passed
         fail slew/func/slow_1p08V_125C: 9 pins over; worst u_capture.u_ref.rdata[16]$_DFF_P_/SCE 2.675 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 10 pins over; worst place19128/X 368 fF (at most 300), u_interp.sum_i[4]$_DFF_P_/Q 367.3 fF
   PASS  slack        36 of 36 items passed
   MISS clk_dac: insertion 2.307 to 2.821 ns at the slow corner, outside 2.20 to 2.70 ns

ECO passes
----------

.. code-block:: text

   pass        start  estimate   routed     hold  verdict
   7_eco      -0.396     0.140    0.014    0.045  handed on
   7_eco2      0.014     0.145   -0.300    0.051  input handed on
   7_eco3      0.014     0.145   -0.184    0.043  input handed on

Routed before the ECO, the worst path ran from u_adapt.z_diff[7] at y 1,682 um through the interpolator channel and back across u_interp.u_taps1 (y 1,467 to 1,658 um) to u_adapt.acc[358], with an o21ai_1 at 2.43 ns of slew on the net round the macro. The first pass named ten weak drivers on the failing paths and strengthened nine, and it moved one read register, u_capture.u_ref.rdata[16], with four buffers 547 um back to its SRAM pin. That register had been placed north of u_taps1 beside u_adapt, and its read path read -0.270 ns routed in the run's earlier start. The pass reached +0.014 ns routed. The second and the last pass lay all their routes again, and their routes read -0.300 and -0.184 ns, so each handed its input back. Sign-off therefore took the first pass's database, with two things that the later passes would have mended:

- The moved register's scan-enable and scan-data wires stayed where they were, 547 um away, hence the slew of 2.675 ns at its SCE. Its clock came over the same distance to the buffer that the move gave it, so that the capture region's flops reach 2.821 ns, past the 2.7 ns ceiling.
- Nine other slew and ten capacitance pins, the first pass's own new nets, which a second pass would have buffered.

The cause
---------

In this floorplan the interpolator channel takes all of the north band's freed height, 341.6 um against the 207 um that its logic needs over the tap SRAMs' width. The band drew u_adapt in: 626 of its 1,091 registers stand north of u_taps1's top edge, against 231 in run pd3-route-3, and its cones cross the macro. The capture reference's read registers followed u_adapt. Since every pass lays every route again, these cones move at each pass, and the routed results swing by 0.3 ns.

What the next attempt needs
---------------------------

- A north band that keeps u_adapt out of it, for example part of the freed height given to the capture channel rather than all of it to the interpolator channel. That is the fix that the floorplan review proposed (doc/design_review.rst, DR-15).
- The ECO's move of a read register also taking its scan wires and a clock leaf at its new place.
- The later passes routing again only the nets that changed, so that a pass does not move the cones that it did not repair.

As in run pd3-route-3, every clk_adc target is met (skew 0.202 / 0.100 ns at the slow and fast corners, runs/reports/clock_report_pd3_route4.txt). The tap, scan-shift, latency, four-state, floorplan and gated-share checks pass.

What went unchecked
-------------------

Neither the derivative's figures nor a release of it were recorded. Its ECO was not rerun after this run, so none of the fixes above has been tried.
