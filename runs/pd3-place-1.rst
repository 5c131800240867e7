inbound_tx_pd3: floorplan and first placement
==============================================

Run pd3-place-1 took the synthesis of run pd3-synth-1 (commit d4bdf29) through the floorplan, scan replacement, power grid and placement stages of the same commit, ``make pd3`` at 8 threads into build/pd3, and is the placement of the routed run pd3-route-1. Times: floorplan 7 s, scan 2 s, power grid 6 s, placement 367 s, timing 10 s a mode. A second placement of the same inputs at 4 threads gave a byte-identical 5_place.odb.

Reports: runs/reports/floorplan_pd3_place1.txt (flow/floorplan.tcl), check_floorplan_pd3_place1.txt (scripts/check_floorplan.tcl), timing_pd3_place1.txt (flow/timing.tcl), named_paths_pd3_place1.txt and named_paths_full_pd3_place1.txt (scripts/path_report.tcl, with the same report on release 1.2's placement). Pictures: doc/figures/pd3_floorplan.png (2_floorplan.odb, by scripts/picture.tcl) and doc/figures/pd3_place.png (the placement stage's picture).

Outline
-------

The floorplan stage sizes the core from 53% starting utilization on the synthesis, 1.6 times as tall as wide, and checks it against the widest macro row and the east macro column:

.. list-table::
   :header-rows: 1

   * - Figure
     - inbound_tx_pd3 (pd3-place-1)
     - inbound_tx (release 1.2)
   * - Standard cells with scan, after the ABC buffers are removed
     - 838,129 um2 (757,614 without scan), 5,547 flops
     - 698,005 um2, 4,840 flops
   * - Macros
     - 8, 748,293 um2
     - 7, 668,573 um2
   * - Core width from 53% utilization
     - 1,367.8 um (binds)
     - 1,269.5 um (binds)
   * - Core width from the widest macro row
     - 1,221.1 um
     - 1,221.1 um
   * - Core width from the east macro column
     - 1,228.5 um (column 1,965.6 um)
     - 1,158.0 um
   * - Core
     - 1,368.00 x 2,188.62 um, 2,994,032 um2
     - 1,269.60 x 2,033.64 um
   * - Die (10 um margin)
     - **1,388.16 x 2,211.30 um, 3,069,638 um2 (3.07 mm2)**
     - 1,289.76 x 2,056.32 um, 2,652,159 um2
   * - Starting utilization
     - 53.0%
     - 52.9%

Utilization binds, so the core is 98 um wider and 155 um taller than inbound_tx's, close to the plan's estimate of 1.37 by 2.20 mm. The gain channel that the tap logic asks for (398.2 um) is cut to 375.7 um to keep 80 um between the upper gain row and the capture pair.

Macros (lower-left corners in um): u_interp.u_taps0 R0 at 593.28, 2007.18 and u_taps1 MX at 593.28, 1685.88 (north-east); u_framer.u_buf R0 at 10.08, 2079.00 (north-west); u_capture.u_ref R0 at 961.44, 1168.02 and u_capture.u_fb MX at 961.44, 846.72 (around the east pin channel); gain SRAMs in two rows facing one channel, flush with the east edge: u_pd.tap[0] R0 at 961.44, 574.56 in the upper row, u_pd.tap[1] MX at 961.44, 11.34 and u_pd.tap[2] MX at 524.64, 11.34 in the lower row. The pins are those of inbound_tx: DAC and ADC ports on the east edge inside the capture channel with clk_dac and clk_adc at mid-edge, the stream and register ports on the west edge with clk_bb at mid-edge, and the scan pins on the south edge west of the lower gain row.

The floorplan check passes all 96 items, among them the three gain macros that PD_TAPS 3 names and none for a fourth tap. On inbound_tx's two-tap placement the same check with PD_TAPS 3 fails ("FAIL  gain macro of tap 2 present (PD_TAPS 3)"), which the test command runs as step floorplan_taps_bad.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, 5% derate, uncertainty, ideal clocks, scan flops and clock gates in)
     - pd3-place-1
     - release 1.2's placement
   * - Cells after placement / standard cell area
     - 65,804 / 914,938 um2
     - 52,108 / 744,844 um2
   * - Utilization after placement
     - 56% (floorplan check: 55.6%)
     - 55%
   * - func: clk_dac WNS / TNS, failing endpoints
     - -0.027 / -0.044 ns, 2
     - -0.008 / -0.008 ns, 1
   * - func: clk_adc / clk_bb WNS
     - 2.691 / 6.121 ns
     - 2.741 / 5.955 ns
   * - shift: WNS clk_dac / clk_adc / clk_bb
     - 18.130 / 20.834 / 21.187 ns
     - 17.995 / 20.885 / 20.941 ns
   * - Global route estimate (layer adjustment 0.3)
     - 0 overflow, 26.19% of the resource used
     - 0 overflow, 25.39%
   * - Static IR drop estimate from the straps, VDD / VSS
     - 1.04% / 1.82%
     - 0.69% / 1.06%

Placed timing is within the 5% of the period asked (-0.41 ns) in both modes.

Ten worst clk_dac endpoints (func, slow):

.. code-block:: text

   -0.027 ns  u_pd.tap[0].u_tap.iq_low[22]   from u_pd.tap[0].u_tap.burst_low_q
   -0.017 ns  u_pd.tap[2].u_tap.iq_high[22]  from u_pd.tap[2].u_tap.pass_high_q
    0.000 ns  u_pd.tap[2].u_tap.iq_high[23]  from u_pd.tap[2].u_tap.pass_high_q
    0.041 ns  u_pd.tap[0].u_tap.ii_low[22]   from u_pd.line_sample[148]
    0.048 ns  u_pd.tap[1].u_tap.ii_high[22]  from u_pd.tap[1].u_tap.pass_high_i
    0.050 ns  u_pd.tap[0].u_tap.ii_low[20]   from u_pd.line_sample[148]
    0.057 ns  u_pd.tap[0].u_tap.ii_low[21]   from u_pd.line_sample[148]
    0.075 ns  u_adapt.acc[229]               from u_adapt.z_sum[4]
    0.083 ns  u_pd.tap[0].u_tap.iq_low[21]   from u_pd.tap[0].u_tap.burst_low_q
    0.084 ns  u_adapt.acc[205]               from u_adapt.z_sum[4]

Named paths
-----------

.. list-table::
   :header-rows: 1

   * - Path (worst of its group)
     - pd3-place-1
     - release 1.2's placement
   * - tap 0 multiplier, first stage (partial products)
     - -0.027 ns
     - -0.008 ns
   * - tap 1 multiplier, first stage
     - +0.048 ns
     - +0.149 ns
   * - tap 2 multiplier, first stage
     - -0.017 ns
     -
   * - tap 0 / 1 / 2 multiplier, second stage (prod_*)
     - +0.329 / +0.610 / +0.752 ns
     - +0.376 / +1.065 ns
   * - index to the gain SRAM's address register (from u_pd.mag_* or u_pd.line_index)
     - tap 0 +2.413, tap 1 +6.399, tap 2 +6.431 ns
     - tap 0 +1.748, tap 1 +6.443 ns
   * - product back to the tap sum (prod_i/q_* to u_pd.total_*)
     - tap 0 +2.597, tap 1 +2.336, tap 2 +2.322 ns
     - tap 0 +2.795, tap 1 +2.597 ns
   * - register read, u_reg_port.acc_addr to answer_rdata
     - +0.910 ns
     - +0.986 ns

DR-12, the tap multipliers. The failing endpoints are the first stage of the multipliers of taps 0 and 2. The worst path (runs/reports/named_paths_full_pd3_place1.txt) runs from tap 0's registered operand select burst_low_q through one fanout buffer, the select (two nor2) and a placement repair buffer into an inv_16 that drives the operand bits, then 16 xor/xnor levels and 14 nand levels of the 16 x 9 partial product to iq_low[22]: 1.9 ns of select and fanout and 5.6 ns of array, where the second stage keeps +0.33 to +0.75 ns. The paths miss by under 0.03 ns at placement, so the first placement does not yet decide between the plan's two cures; the tree stage read -0.113 ns (3 endpoints), and the routed run decides whether the stages must be balanced.

The index path and the product path are not at risk: the farthest gain SRAM (tap 2, in the lower row's west slot) takes its index from the line with 6.4 ns to spare, and the products reach the tap sum with 2.3 ns to spare. The worst path into tap 0's address register is the magnitude's (+2.413 ns).

DR-13, the register read path: +0.910 ns at placement against release 1.2's +0.986 ns on the same estimate. Release 1.2 signed this path off at +0.044 ns with 4.8 ns in repair buffers, so the placement estimate does not show its routed loss; the routed run reads it again.

Where the units went (median of each unit's flops, um):

.. list-table::
   :header-rows: 1

   * - Unit
     - pd3-place-1
     - release 1.2
   * - tap 0 / tap 1 / tap 2
     - 840, 541 / 483, 370 / 435, 329
     - 822, 412 / 447, 234 / -
   * - tap sum (u_pd.total_*)
     - 519, 998
     - 494, 605
   * - adapt
     - 384, 1663
     - 186, 1119
   * - reg_port / csr
     - 66, 1100 / 565, 1232
     - 414, 994 / 510, 1308

Against the plan: tap 0 sits in the channel in front of its SRAM, but the multipliers of taps 1 and 2 spread west of the lower row (x 176 to 1,200 um), so that tap 1's logic stands in front of tap 2's SRAM rather than its own; adapt went to the north-west and not between the gain rows and the capture pair; the tap sum sits about 860 um west of the DAC port. The placer had no guide for these units. These are listed for the closure of the derivative (placement regions for each tap's multiplier and for adapt), not changed in this first pass.

Not checked here: hold at placement (the flow repairs hold after the tree), and the shift-mode paths beyond their WNS.
