Run route-17: the low-power tree, stopped in the last ECO pass
==============================================================

make signoff RUN=route-17 SIGNOFF_ARGS=--record in a fresh checkout of commit 05f9936 beside the locked limits, with an empty build folder and 8 threads: the tree stage of trial F (runs/clock-power-1.rst) with the SRAM window from 2.22 ns, and the rest of the flow of release 1.1.

It stopped after 4,041 s in the third ECO pass, with nothing left to mend: "nothing changed: the routes stand as they are", then "invoked return outside of a proc" (flow/eco.tcl). That branch of the last pass had never been taken, since every earlier run's last pass changed something. Commit a5c957a ends the stage there instead; run route-18 repeats the run from the first ECO pass on the same build folder.

What the run showed before it stopped (logs of the build folder):

* The tree stage repeated trial F's: 640 tree buffers resized from sg13g2_buf_16 (500 to buf_4, 85 to buf_8, 26 to buf_2), two trunk delay stages of sg13g2_buf_2 (0.343 ns aimed), pads ahead of the heads of seven branches (1 to 10 each, their reasons in the stage's log), 41, 67, 59 and 28 pads in the windows rounds. Worst clk_dac setup on the placement estimate -0.004 ns, hold +0.025 ns (fast).
* Routing took 1,895 s (1,891 s in release 1.1). The routed database before the ECO read clk_dac setup -0.129 ns (slow) and hold -0.017 ns (fast).
* First ECO pass: 66 clk_dac leaves whose flops arrived at 2.231 to 2.256 ns got a pad (the pass pads leaves under 2.26 ns), and u_interp.u_taps1's clock pin, at 2.399 ns with its read path at -0.129 ns, lost pad_2 (0.133 ns). The tree stage had put those leaves at 2.36 ns or later and that pin in its window of 2.22 to 2.33 ns: after routing the leaves came up to 0.13 ns earlier than the placement estimate and the SRAM pin about 0.07 ns later. This is why the ECO still makes clock moves on this tree; the tree stage's estimate has not been calibrated against the routed tree of small buffers.
* Second pass: setup +0.008 ns, hold +0.030 ns before it; 2 cells resized. Third pass: setup +0.050 ns and hold +0.022 ns before it, nothing to change.
