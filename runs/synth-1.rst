First synthesis and the choice of PD_TAPS
=========================================

Run synth-1 synthesized the complete RTL of commit 1809db7 with the flow's ORFS configuration (flat, ABC_AREA = 1, slow corner) at PD_TAPS 2, 3 and 4. The counts come from the Yosys statistics (runs/reports/synth_stat_pd*.txt), and the flop counts by clock region from scripts/flop_report.tcl (runs/reports/flops_pd*.txt).

.. list-table::
   :header-rows: 1

   * - PD_TAPS
     - Cells
     - Cells without buffers
     - Flops
     - Area (um2, macros included)
     - clk_dac flops behind gates
   * - 2
     - 92,830
     - 44,271
     - 4,789
     - 1,818,322
     - 3,852 of 4,175 (92.3%)
   * - 3
     - 113,154
     - 54,196
     - 5,463
     - 2,134,874
     - 4,525 of 4,849 (93.3%)
   * - 4
     - 132,420
     - 63,558
     - 6,133
     - 2,465,519
     - 5,194 of 5,519 (94.1%)

Buffers are all sg13g2_buf cells, most of them inserted by ABC. The ungated clk_dac flops are listed bit by bit in each flop report: csr 180, servo 94 to 96, dac_port 29, and 20 synchronizer and enable flops. The csr count is over the plan's 150 because the read-write fields alone take 176 bits. The gated share stays above 90% at every PD_TAPS.

The predistorter taps are about twice the planned size. IHP SG13G2 has no full-adder cell, so every adder bit costs about five cells, and each tap's 16 x 16 complex multiplier comes to about 7,000 cells. The adaptation unit's 32 correlation accumulators add about 9,600 cells.

Decision: PD_TAPS = 2, which comes nearest the planned 32,000 cells (44,271 without buffers). The design then has seven SRAMs, and the south band holds one gain SRAM in each row.

At PD_TAPS 3 the placed design (run place-1) had a clk_dac setup slack of -0.320 ns at the slow corner with 5% derate and ideal clocks, within the 5% of the period (-0.41 ns) asked of placement. The 42 failing endpoints are all in the tap multipliers: the mode flip-flop of each tap (burst_mode, pass_mode) fans out through four buffers to the operand multiplexers ahead of the 16 x 8 partial products.

.. code-block:: text

   Startpoint: u_pd.tap[0].u_tap.burst_mode$_DFF_PN1_
   Endpoint: u_pd.tap[0].u_tap.qq_low[19]$_DFF_PN0_
     0.455 v u_pd.tap[0].u_tap.burst_mode$_DFF_PN1_/Q (sg13g2_sdfrbpq_1)
     1.381 v place29959/X (sg13g2_buf_1)
     ...
     7.896 ^ u_pd.tap[0].u_tap.qq_low[19]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    -0.320   slack (VIOLATED)

clk_adc had 2.197 ns and clk_bb 5.995 ns of slack, and the shift mode over 20 ns on every clock. Global routing of the placed design reported no overflow, and the static IR drop estimate at placement was 0.53% on VDD and 0.98% on VSS.
