Placement with the strip south of u_taps1 blocked
=================================================

Run route-4a tried the first fix for route-3's worst path, the u_interp.pair_q to quad_q carry chain whose last net ran round the west end of u_taps1. The global placer sees that net as a straight line through the SRAM. route-4a blocked the strip between u_taps1 and u_ref (x 484.9 to 1279.7 um, y 1293.8 to 1517.1 um) for global placement only, held the DAC and ADC port registers at their east pins, and took the calibrated wire model of run calib-2 and a trunk spine moved west of the macros. It ran on route-3's synthesized netlist and power grid (RTL of 2ce628b), with the flow's scripts as they stood then.

The regions of the global placer were tried first and dropped. With a fence (odb::dbRegion and dbGroup), the placer counted every fixed instance of the die into each region, 752,896 um2 of fixed area in a region of 9,480 um2, and stopped:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   Automatically adjusting to uniform density -0.0000.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

With the blockage, placement and the tree ran (tree stage: setup -0.091 ns on one endpoint, hold met; every branch within 2.39 to 2.62 ns but the interpolator, 2.47 to 2.89 ns). Global routing then failed after 100 congestion iterations:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.

All 208 overflowing gcells lay over u_taps1, 26 on each of eight nets (tap_interp_main_clk and seven repair nets), each taken straight across the macro, where no vertical layer is free. The blocked strip had moved the logic that connects the channel north of u_taps1 with the south into places from which the only way round is the west corridor, beyond the router's search window, and the moved spine put the interpolator's clock gate at the macro's west corner, so that its tree's branches crossed the macro.

Decisions for route-4: no blockage; after global placement, the interpolator registers that lie below u_taps1 move into the channel and are held there while the rest of the logic is placed again around them. The spine stays at the core centre and goes round a macro that it would cross through two more trunk buffers.

Not run: detailed routing, extraction and sign-off of this placement.
