Trials ahead of run route-6: pockets, port buffers, clock cells, the clk_adc FIFO and the ECO
=============================================================================================

These trials ran in checkouts of their own beside the locked limits, on run route-5's synthesized netlist and power grid (RTL of 8cd7f8f), with 8 threads for the flow trials and 3 or 4 for the others. Each was judged at the tree stage or at global route, and none reached sign-off. Their flow files are those of commit 2936022 or, where named, a step before it.

Diagnosis from run route-5
--------------------------

Read from route-5's final database with its slow-corner extraction (OpenROAD report_checks and odb queries):

* The worst setup path, u_pd.tap[0].u_tap.burst_low_i to ii_low[20], ran from the gain channel (y 300 to 460 um) into the gap between u_pd.tap[0].u_tap.u_gain (top at 671 um) and u_capture.u_fb (bottom at 767 um), and back: cells at y 695 to 745 um east of x 863 um, where neither SRAM edge has a pin. A wire from there to the gain channel goes round the SRAM's west end. One xor2_1 on the path drove 76 fF with 1.0 ns of slew and took 0.84 ns.
* The tree's estimate read +0.029 ns after the tree stage, the global routes -1.474 ns and the extraction -1.439 ns: the placement estimate does not see the way round the SRAM.
* The clock taps had moved far from their planned places during legalisation: tap_ungated_east 280 um (planned 2 um beyond the core's east edge, legalised at 1234.6, 748.4 um), tap_interp_round_0 414 um (it shared its planned site with tap_framer_round_0), tap_adc_rest 130 um. tap_ungated_east's 22 sinks then had 345 ps of clock-pin slew.
* The 199 write-side flops of the clk_adc FIFO lay over 452 by 825 um, from the gain channel to the gap above u_capture.u_ref, which gave the rest of clk_adc 0.85 to 1.25 ns.

Trial 1: pockets blocked, ports buffered, clock cells settled (exp6, first try)
-------------------------------------------------------------------------------

Two pockets whose facing SRAM edges carry no pins were blocked for standard cells (place.tcl), every switching port got a buf_2, and the tree stage put its trunk, taps, gates and ADC branch on the nearest free site and held them (cts.tcl).

.. code-block:: text

   pocket without pins between u_capture.u_ref.u_macro and u_interp.u_taps1.u_macro blocked: 863.0 to 1279.4 um across, 1283.8 to 1527.1 um up
   pocket without pins between u_pd.tap\[0\].u_tap.u_gain.u_macro and u_capture.u_fb.u_macro blocked: 863.0 to 1279.7 um across, 671.4 to 767.3 um up
   port buffers before placement: 178 added, 0 ports left bare
   port buffers after stitching: 17 added, 0 ports left bare

.. code-block:: text

                                   route-5            trial 1
   global-route use at placement   27.00%             25.31%
   tree stage, clk_dac setup       +0.029 ns          +0.045 ns
   global routes, clk_dac setup    -1.474 ns          -1.313 ns
   repair on the global routes     -1.152 ns, 19 ends -0.100 ns, 3 ends (estimate -0.147 ns after hold repair)
   clk_adc setup at global route   -1.091 ns          +2.030 ns

The first try of this trial held the buffers themselves untouched, and repair_design stopped on them (RSZ-3006, a load pin of a held instance); the nets between pin and buffer are held instead. The second try reached the antenna repair and stopped there, since a diode could not join a held net (ODB-0373 on port_buf_test_mode_net); antenna repair now frees the held nets and holds them again after (common.tcl). Detailed routing of this trial was not run.

Trial 2: the clk_adc FIFO fenced (exp7)
---------------------------------------

An exclusive region for the 201 clk_adc flops other than the ADC input registers, first at the east end of the capture channel (957 to 1182 um across, filled to half), then west of the channel's mouth (718 to 848 by 887 to 1167 um, filled to 35%), stopped the global placer both times:

.. code-block:: text

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The region's overflow stayed at 1.02 to 1.03 through the region's own iterations. The fence was dropped.

Trial 3: the clk_adc FIFO drawn together after global placement (exp6, third try)
---------------------------------------------------------------------------------

The FIFO flops were moved after global placement, in their placed order, from 452 by 825 um into the 130 by 280 um box of trial 2. Legalisation moved cells up to 192 um, the tree stage read -0.185 ns on clk_dac and +0.654 ns on clk_adc (trial 1: +2.674 ns), and global routing failed with congestion:

.. code-block:: text

   Total          1462557        562174           38.44%            11 /  9 / 2912
   [ERROR GRT-0116] Global routing finished with congestion.

The FIFO entries feed read logic that the placer had put beside them across the east of the core, so gathering the flops lengthened 199 nets. The step was dropped. In its place the tree stage aims the ADC input branch 0.4 ns below the latest flop of the rest of clk_adc, within 0.5 to 0.72 ns.

Trial 4: the ECO's new steps on route-5's routed database (ecot)
----------------------------------------------------------------

eco.tcl of commit 2936022 less its last fix, run on route-5's 7_route.odb with route-5's extraction (4 threads, 1,531 s), then extracted again:

.. code-block:: text

   drivers over the capacitance limit given a buffer halfway to their loads: 11
   weak drivers on failing setup paths: 20, 9 buffers upsized, 9 gates given a buf_8
   repair on the extraction (new nets unextracted)   -0.146 ns, 5 ends
   after the full reroute and a new extraction       -0.723 ns, 5 ends, at u_interp.u_taps1.rdata[44]

The miss came from the stage itself: the slew buffer for an SRAM output stood at the SRAM's origin, so u_interp.u_taps1.u_macro/A_DOUT[44] drove 0.24 pF against its 0.06 pF limit. Every driver buffer now stands at its driving pin. The same database showed three drivers over the fanout limit of 8 only when antenna diodes are counted, which sign-off leaves aside. The trial was not run again with the fix.

A check that did not end
------------------------

With the first port-buffer version, the netlist held an inner wire with a port's name, and scripts/scan_shift.py joined the buffer's output to its input and walked round for ever (it held 33 GB after 15 minutes and was stopped). The buffers now leave each port on its own net, and the walk fails on a net it meets twice.
