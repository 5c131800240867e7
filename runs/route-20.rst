Run route-20: the low-power tree signed off, figures recorded
=============================================================

make signoff RUN=route-20 SIGNOFF_ARGS=--record in a fresh checkout of commit b6d7e09 beside the locked limits, at 8 threads, on a copy of route-19's build folder: synthesis to placement were reused (their inputs unchanged), and the tree stage and everything after it ran (7,081 s: tree 178 s, routing 2,457 s, ECO passes 850 s and two more, then fill, views, clock report, hand-off, read-back and sign-off 1,280 s). Against route-19 it changes two things: the tree stage's SRAM window is 2.24 to 2.41 ns (was 2.27 to 2.38 ns), as wide as the longest pad, and the ECO repairs hold to 0.06 ns in its first two passes and 0.045 ns in the last (was 0.03 and 0.01 ns).

Verdicts
--------

.. code-block:: text

   sign-off (make signoff)   SIGNOFF PASS inbound_tx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                             record: 16 figures written to runs/signoff.csv (committed with this record)
   project checks            10 passed, 0 failed (clock report, its bad input, gated share, floorplan,
                             final floorplan and its bad input, scan shift through 8 chains, latency 10 cycles, four-state)

The sign-off output is in runs/reports/signoff_route20.txt and the clock report on sign-off's extraction in runs/reports/clock_report_route20.txt.

What changed against route-19
-----------------------------

* SRAM clock pins: the tree stage's log shows four pads more than route-19's (ahead of pad_5, pad_6, pad_30 and pad_104, each 0.003 to 0.015 ns early against the new window's floor, with room for a pad); its branch estimates then start at 2.349 ns (capture) and 2.351 / 2.361 ns (tap1 / tap0 branch minimum) where route-19's started at 2.225 to 2.237 ns. At sign-off the seven SRAM clock pins read 2.310 to 2.439 ns (route-19: from 2.195 ns).
* Hold: the first ECO pass repaired to 0.06 ns and read +0.041 ns at the fast corner after its routes (route-19: -0.024 ns); the second read +0.060 ns, and the last pass, at +0.044 ns on a clk_adc scan path (u_adc_port.entry[2][22] SCD), added one hold buffer and routed again. Sign-off measured +0.0564 ns (route-19: +0.0386 ns; release 1.1: +0.041 ns).
* Setup: the routed database read -0.121 ns before the first ECO pass and -0.223 ns after it, on u_taps1 A_DOUT[13] through a capacitance buffer of that pass into a wire buffer of the routing stage (sg13g2_buf_1 driving 65 fF at 415 ps of slew), which the resizer did not see: its setup repair started from +0.012 ns, and its log warns just before that it had no estimated parasitics and used wire-load models (EST-0027), so the ECO's repair_timing works from slack figures other than the extraction's that the stage reports (how the two differ inside the resizer was not traced). This is a weakness of the ECO, listed in the README; the weak-driver step is what caught the path. The second pass's weak-driver step, which reads the extracted paths, upsized that wire buffer (wire20986) to sg13g2_buf_8 (read back from 7_eco2.odb), and the worst path read 0.000 ns before the last pass and +0.0438 ns at sign-off (release 1.1: +0.022 ns).
