inbound_tx_pd3 with the capture channel raised
===============================================

Run pd3-route-5 built inbound_tx_pd3 at commit aad266a, 8 threads: ``make signoff_pd3 RUN=pd3-route-5 SIGNOFF_ARGS=--record``. Its stages up to placement were reused by content from run place-7's trial at 150 um, whose floorplan file is the one of aad266a byte for byte, in the same build folder. The earlier stages ran from an empty folder. Routing took 1,800 s, and make took 9,005 s from the tree stage on.

Verdict
-------

**SIGNOFF FAIL** on electrical alone, 28 passed (runs/reports/make_signoff_pd3_route5.txt). The project's checks passed 13 of 14, with the clock report among them; sign-off failed. The figures were not recorded.

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_capture.u_fb.u_macro/A_DIN[16] 0.8839 ns (at most 0.5952)
         fail slew/func/typ_1p20V_25C: 1 pins over; worst u_capture.u_fb.u_macro/A_DIN[16] 0.5154 ns (at most 0.476)
         (and the same pin in mode shift)
   PASS  slack        36 of 36 items passed

The floorplan change did what run place-7 judged at placement. Routed before the ECO, the worst clk_dac endpoint reads +0.301 ns (u_capture.u_fb's read data) and u_adapt's worst path +0.544 ns (runs/reports/named_paths_pd3_route5_before_eco.txt), against -0.396 ns on u_adapt's cone round u_taps1 in run pd3-route-4. The three ECO passes converged and each handed on its routes:

.. code-block:: text

   pass        start  estimate   routed     hold  verdict
   7_eco       0.301     0.301    0.298    0.034  handed on
   7_eco2      0.298     0.298    0.304    0.027  handed on
   7_eco3      0.304     0.304    0.286    0.026  handed on

Sign-off read setup +0.089 ns (u_adc_port.wr_ptr[2] to the MSB first stage, under its 1.0 ns bound), hold +0.061 ns, recovery +0.862 ns, 18.06 mW with 6.32 mW in the clock network and 0.128% of IR drop. The clock report met every target (clk_dac 2.240 to 2.553 ns, skew 0.313 / 0.138 ns; clk_adc skew 0.182 / 0.094 ns; runs/reports/clock_report_pd3_route5.txt), and the MSB copy selection keeps 2.32 sixteenths.

The cause
---------

hold20649, a sg13g2_dlygate4sd3_1 that the hold repair ahead of routing put between u_capture.u_fb.din_q[16] and the SRAM's data pin, drives that pin over a route with 100 fF of wire. The cell stands 115 um from the pin. On the flow's own extraction the pin reads 0.873 ns of slew after routing and 0.869 to 0.886 ns after each pass, against the SRAM's 0.595 ns.

No pass mended it. Each pass runs repair_design first, which times every net it looks at on its placement estimate, a 115 um straight wire. The slew step that follows reads its violators after that, and its report stayed empty in every pass of this run and of run tx-route-3. The weak-driver step reads the routed extraction, but only on failing setup paths.

The fix
-------

Commit edb6fed reads the pins over the slew limit on the routed extraction at the start of each pass, before repair_design, and hands them to the slew step with its own violators. An SRAM input pin gets a buf_4 of its own beside it. On this run's second-pass database the step names the pin and buffers it. inbound_tx's routed databases of run tx-route-3 hold no pin over the limit at any pass's start, so the step adds nothing there.

Run pd3-route-6 repeats this run from its ECO stage at edb6fed, with the stages before reused.

What went unchecked
-------------------

The capacitance limit is still read after repair_design in each pass, and the same gap may hide a routed capacitance miss there. Why the router took a detour of about 500 um for a 115 um net was not traced.
