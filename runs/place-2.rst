Placement at PD_TAPS 2
======================

Run place-2 took the RTL of commit 160a2f8 (PD_TAPS 2, SRAM read data registers without an enable) through the flow of commit 186c1e6 to global placement, repair, detailed placement and a global route estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1 (PD_TAPS 3)
     - place-2 (PD_TAPS 2)
   * - Cells after placement
     - 67,615
     - 53,108
   * - Standard cell area
     - 917,903 um2
     - 746,096 um2
   * - Utilization after placement
     - 56%
     - 55%
   * - clk_dac WNS / TNS (slow, 5% derate, ideal clocks)
     - -0.320 / -6.054 ns
     - -0.038 / -0.084 ns
   * - clk_adc / clk_bb WNS
     - 2.197 / 5.995 ns
     - 3.345 / 6.221 ns
   * - Shift mode WNS, worst clock
     - 20.3 ns
     - 20.97 ns
   * - Global route overflow
     - 0
     - 628 gcells of 1
   * - Static IR drop estimate, VDD / VSS
     - 0.53 / 0.98%
     - 0.60 / 0.63%

The SRAM wrapper change removed the worst path of the PD_TAPS 3 run after repair: the read data register's load enable put a multiplexer after the macro's 6.83 ns access (-0.223 ns on u_capture.u_fb). The four endpoints left are the multiplier operand selects of the taps:

.. code-block:: text

   Startpoint: u_pd.tap[1].u_tap.burst_mode$_DFF_PN1_
   Endpoint: u_pd.tap[1].u_tap.qi_low[22]$_DFF_PN0_
                                       -0.038   slack (VIOLATED)
   Startpoint: u_pd.update_seen$_DFF_PN0_
   Endpoint: u_pd.tap[0].u_tap.ii_low[21]$_DFF_PN0_
                                       -0.029   slack (VIOLATED)

The global route estimate overflows by one track in 628 gcells whose capacity is zero, all over the interpolator SRAMs (for example u_interp.u_taps0.din_q[28] and u_interp.u_taps1.dout[32] near x = 915 to 1245 um, y = 1534 to 1692 um). The estimate uses a flat layer adjustment of 0.3. It is not yet judged against the detailed router.

Follow-up: run place-3
----------------------

Commit 2ce628b moved the mode select of multiplier operand a ahead of a register in pd and gave operand b one select register per byte in each tap. Placement at PD_TAPS 2 then met clk_dac with +0.020 ns and no failing endpoint (before setup repair -0.276 ns on 7 endpoints, against -0.424 ns on 19). clk_adc had +2.856 ns and clk_bb +6.596 ns, shift mode about +21 ns on every clock. The global route estimate had no overflow, and the placed design had 51,755 cells (741,763 um2) at 55% utilization. The worst path left starts at a select copy of tap 0:

.. code-block:: text

   u_pd.tap[0].u_tap.pass_high_q -> buf_1 (fanout 8) -> mux -> u_pd.tap[0].u_tap.qq_high[23]   +0.020 ns

The margin is small, and the 16 x 8 partial product alone takes about 5.2 ns of the 7.58 ns left after uncertainty and setup.
