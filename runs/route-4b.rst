Interpolator registers held north of the strip south of u_taps1
===============================================================

Runs route-4b to route-4d followed run route-4a (runs/route-4a.rst) with three more ways of keeping route-3's worst path, the u_interp.pair_q to quad_q carry chain, from running round the west end of u_taps1. Each ran on route-3's synthesized netlist and power grid (RTL of 2ce628b) with the wire model of run calib-2 and the DAC and ADC registers held at their pins. After a first global placement, the interpolator registers that lay in the strip between u_taps1 and u_ref (334 of 550) were moved, held, and the rest of the logic was placed again.

route-4b moved the 334 registers into the interpolator channel and held only them. The incremental placement skipped its work on a fully placed design, so the moved registers stayed piled on one row:

.. code-block:: text

   [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

With a second full placement from the first one's places, quad_q sat in the channel (y 1773 to 1830 um) but the placer pulled the stage before it, pair_q, south into the strip (y 1300 to 1395 um), so the chain still crossed the SRAM.

route-4c held all 550 interpolator registers, the 334 moved into the channel. The channel could not take their logic. The global-route estimate at placement read 34,737 overflows against none for route-4a:

.. code-block:: text

   global route: Total  1548923  643554  41.55%  20 / 21 / 34737

route-4d held all 550 and moved the 334 west of u_taps1, mirrored into the corridor between the core's west edge and the SRAM, from where a wire to the channel needs no detour. Placement and global routing passed (0 overflow in 87 s) and the carry chain left the list of failing paths, but the second placement spread the predistorter taps: the tree stage read -0.89 ns on u_pd.tap[1] multiplier registers, global routing -2.063 ns, and repair on the global routes met 316 failing endpoints at -2.368 ns and made no progress in ten minutes:

.. code-block:: text

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -2.368 | -221.7 | -125.6 | 316 | u_pd.tap\[0\].u_tap.qi_high\[22\]$_DFF_PN0_/D

Decision: placement stays free apart from the port registers. The long nets of the carry chain are left to the routed ECO, which buffers every driver still over the slew limit on the extracted database (runs/eco-3.rst). A split of the chain in the RTL was not made.

Not run: detailed routing and extraction of route-4b to route-4d.
