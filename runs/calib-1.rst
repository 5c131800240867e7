Clock wire model
================

Run calib-1 asked why run route-2's clock tree, balanced within 0.35 ns at the tree stage, spread over 1.12 ns after extraction. It read the routed database of route-2 three times with scripts/clock_arrivals.tcl (commit of this record): under sign-off's extraction of that database, under the placement estimate with the platform's clock wire model (2.486 ohm and 0.145 fF per um), and with 0.8 ohm and 0.18 fF per um. scripts/compare_arrivals.py compared each estimate with the extraction at all 4,833 clock pins (runs/reports/calib1_platform_model.txt and calib1_calibrated_model.txt).

.. code-block:: text

   platform model   slow: mean -0.026 sd 0.190 ns, -0.771 to +0.213 ns; fast: sd 0.090
   0.8 ohm, 0.18 fF slow: mean -0.029 sd 0.183 ns, -0.775 to +0.181 ns; fast: sd 0.080

   unit (0.8, 0.18)  pins  slow: estimate minus extraction
   u_adapt           1091  -0.005 to +0.030
   u_pd.tap[1]        629  +0.159 to +0.181
   u_pd.tap[0]        628  -0.003 to +0.038
   u_interp           550  -0.775 to -0.401
   u_framer           241  -0.106 to +0.033
   u_capture          225  +0.034 to +0.092

The wire model is not the main error. The interpolator's flops were estimated 0.4 to 0.8 ns earlier than extracted under either model, and every other unit of clk_dac was within -0.11 to +0.18 ns. Half of the interpolator's flops sit in the channel between u_taps0 and u_taps1, and their tree started at the clock gate below u_taps1. The estimate took the straight way across the SRAM; the routes went round its west end, about three times as long, and the clock gate (sg13g2_slgcp_1) drove that wire itself with a slew of 1.6 ns.

Routed lengths of the clock nets were 1.3 to 2.6 times their half-perimeters, and extracted long clock nets carry 0.7 to 0.9 ohm and 0.14 to 0.19 fF per um of route.

Decisions taken into run route-3:

- The tree stage estimates clock wires at 0.8 ohm and 0.18 fF per um (flow/common.tcl). This narrows the error little (fast-corner spread 0.090 to 0.080 ns), but it is the measured figure.
- Every clock gate drives one trunk-size tap beside it. Sinks that a macro hides from their gate on both L-shaped ways get a tap of their own at the macro's end, level with them, fed from a buffer beside the gate, so the estimate sees the way round (flow/cts.tcl). On the placement of run route-3a, a first try in which the gate itself drove the wire round u_taps1 read the interpolator's flops at 2.858 to 3.019 ns at the tree stage (the gate's output slew was 1.6 ns); with the buffer beside the gate they read 2.471 to 2.547 ns. On route-3's placement, 227 interpolator flops hang on the tap at the west end of u_taps1, and every branch reads 2.42 to 2.58 ns at the tree stage.

A weakness stays: the tap[1] region reads 0.16 ns late in the estimate for a reason not found, and the balance still rests on the placement estimate, so the tree is judged again after extraction.
