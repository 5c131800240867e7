Routed ECO in the chain
=======================

Run route-3's ECO (flow/eco.tcl as it stood) repaired the extracted routed database and routed the changed nets again, but its detailed route kept five violations through three rounds of moves and reroutes, so fill and GDS were made from the routed database without it:

.. code-block:: text

   violation type: Metal Spacing   srcs: net:_018763_ inst:u_interp.u_taps0.rdata\[24\]$_DFF_P_   on Layer Metal1
   violation type: Short           srcs: net:net19778 net:VSS                                   on Layer Metal1

Run eco-3 took the stage apart on route-3's routed database (tests in a build folder outside the repository only, flow of this record's commit).

First, every signal wire was routed again over the updated guides instead of only the changed nets. The router still held 5 to 7 Metal1 spacing and short markers after 25 iterations, so the wires were not the cause. The stage locks every placed cell before the repair so that only new cells move, and repair_timing resizes a cell in place: a larger master then overlapped its locked neighbour, and nothing legalised it. With the 60 resized cells unlocked for legalisation (and check_placement required to pass before routing), the same database routed with 0 violations in 591 s, and 13 antenna nets went in one more round.

Second, repair_design left the nets that run round u_taps1 unbuffered (RSZ-0075, makeBufferedNet failed), with single-strength drivers at 3.8 to 5.6 ns of slew. The stage now gives every driver still over the slew limit a buffer beside it that takes the whole net (23 drivers on route-3).

.. code-block:: text

   route-3's database, sign-off's extraction of the result (slow)   clk_dac setup   hold (both corners)   route
   before the ECO                                                     -1.494 ns       -0.024 ns             0
   ECO, resized cells freed, no slew buffers                          -1.197 ns       met                   0 violations
   ECO with the slew buffers (622 s)                                  -0.562 ns       met                   0 violations, 0 antennas

The stage extracts with the tech LEF's via resistance and sign-off's corner scaling (run calib-2), so its figure before repair equals sign-off's -1.494 ns. The ECO now stands in the chain to GDS (finish reads 7_eco.odb), and make signoff runs it.

Not removed by the ECO: setup on the interpolator chain round u_taps1 (-0.562 ns on route-3), and slew on a few nets that the new routes lengthened (worst 3.17 ns against 2.51 on u_adc_port.fb_i[0], and 1.09 ns against 0.60 at u_taps1 A_WEN).
