Second ECO pass
===============

Run route-5 was make signoff in a fresh checkout whose build folder held a copy of run route-4's stages up to extraction; every stage up to extraction was reused unchanged, and the ECO ran again (its script had changed), then the second pass (eco2) on the extraction of the first pass's routes. A first try, from commit 32b7699, stopped at the hand-off: the ECO named its slew buffers 7_eco_slew_N, the netlist writer left those names unescaped, and the hand-off netlist did not parse (runs/handoff-route5.rst). With the names starting with a letter (commit cb6f398) the run completed in 3,595 s: ECO 1,003 s, eco2 748 s, fill to hand-off 496 s, sign-off and the project's checks 1,317 s.

The second pass changed little: its setup repair stopped at once on a net whose incremental global routes reached only one of its two pins, and it repaired hold only.

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place17659/X' and net 'net17658'
   setup repair stopped: RSZ-0074

.. code-block:: text

                             route-4 (one pass)    route-5 (two passes)
   setup, slow               -0.404 ns, 9 ends     -0.341 ns, 9 ends (u_pd.tap[0])
   hold, fast                +0.023 ns             +0.042 ns
   capacitance pins, slow    10                    11
   ports without a buffer    146                   146
   clk_adc port skew         0.525 ns              0.532 ns
   clock-pin slew, typical   345 ps on 22 pins     343 ps on 18 pins
   power / IR drop           21.82 mW / 0.331%     21.83 mW / 0.333%
   verdict                   SIGNOFF OPEN          SIGNOFF OPEN (runs/reports/signoff_route5.txt)

The hand-off read back (READBACK PASS: 19 read), and the project's checks passed but for the clock report (runs/reports/clock_report_route5.txt: clk_dac insertion 2.389 to 2.873 ns, clk_adc skew 0.816 ns). Release 1.0 stays the build of route-4, whose --release run was made. The next step for the second pass is a full global route after its repairs in place of the incremental one, so that the resizer never builds a tree from partial routes.
