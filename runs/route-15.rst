Run route-15: SIGNOFF PASS
==========================

make signoff with 8 threads in a fresh checkout of commit 52d52d9 beside the locked limits, with run route-14's flow folder copied in and its ECO stages and everything after them removed. Synthesis to routing were reused (route-13's tree and routes, route-6's placement): the stage log reads "inputs unchanged, reused" for each of them. The three ECO passes (906, 926 and 834 s), fill, GDS, views, clock report, hand-off and its read-back, the whole sign-off (1,228 s) and the project's own checks ran. make signoff took 4,745 s. The pending list was empty.

The change from route-14
------------------------

Route-14 missed setup by 0.001 ns at u_interp.u_taps1 A_DOUT[10]: the SRAM's clock pin read 2.542 ns in the clock report, level with the latest interpolator flops, and three pads (pad_203, pad_86, pad_87) stood between tap_interp_main and the SRAM's own root (runs/route-14.rst). The first ECO pass now removes the pad nearest the clock pin of an SRAM whose read path keeps under 0.15 ns of setup at the slow corner, on the branch that clocks that SRAM alone, when its inputs keep over 1 ns of setup, its read data over 0.5 ns of hold at the fast corner, and its clock pin stays at 2.25 ns or later (flow/eco.tcl, doc/plan.rst). Before the run, the step was tried on route-14's routed database in a session that ran the first pass up to that step: it removed pad_87 and took the read path from -0.190 to -0.06 ns before any repair.

What the first ECO pass did (build/flow/reports/7_eco.txt of the run):

.. code-block:: text

   before clk_dac  slow  setup   -0.190 ns  hold    0.194 ns
   early leaf pad_111: 2.225 to 2.225 ns, padded
   early leaf pad_113: 2.225 to 2.225 ns, padded
   late SRAM u_interp.u_taps1.u_macro: read setup -0.190 ns, read hold 2.242 ns (fast), input setup 5.211 ns, clock 2.558 ns, pad pad_87 of 0.139 ns: removed
   pads removed ahead of late SRAM clock pins: 1
   nets over the capacitance limit with loads spread into groups: 19
   drivers over the capacitance limit given a buffer halfway to their loads: 62
   detailed route 1: 0 violations, 581 s
   detailed route 2: 0 violations, 238 s

The flow's own timing read -0.190 ns of setup at the slow corner before the first pass, -0.284 ns after its reroute, +0.018 ns after the second pass (u_taps1.rdata[25]), and the third pass changed 2 nets and routed clean.

Sign-off
--------

runs/reports/signoff_route15.txt: SIGNOFF PASS inbound_tx, 29 checks passed, the lock compared; frozen, rebuilt, levels, faults and record not applicable (record wrote 16 figures to runs/signoff.csv).

* Setup: +0.022 ns at the slow corner, u_interp.u_taps1.u_macro A_DOUT[25] to u_interp.u_taps1.rdata[25] (runs/reports/worst_paths_route15.txt); +0.452 ns typical, +0.646 ns fast. The next endpoints are u_taps1.rdata[15] (+0.046 ns) and rdata[1] (+0.060 ns).
* Hold: +0.041 ns at the fast corner (u_adc_port.locked to u_csr.irq_status[8]), +0.105 ns typical, +0.199 ns slow. Shift mode: setup +5.45 ns, hold +0.041 ns.
* Electrical: no pin over a slew, capacitance or fanout limit at any corner. Clocks: clock-pin slew 93.6 ps at the typical corner against 150 ps, port-register skew within its limit at every corner.
* Power 22.36 mW; static IR drop 0.116% (VSS) and 0.108% (VDD) against 2.5%; drc, lvs, equiv, gatesim, routing, antenna and crossings pass.

Clock report (runs/reports/clock_report_route15.txt, sign-off's extraction): every target met. clk_dac 2.255 to 2.656 ns, skew 0.400 / 0.243 ns; every SRAM clock pin inside 2.2 to 2.7 ns, u_taps1's at 2.421 ns (2.542 ns in route-14); clk_adc skew 0.446 / 0.238 ns, the ADC input branch at 0.528 to 0.556 ns; clk_bb skew 0.164 / 0.083 ns; 92.3% of clk_dac flops gated.

The project's checks pass: the clock report and its bad input, the gated share (92.3%), the floorplan and final floorplan checks and their bad input, scan shift through all eight chains (4,839 flops), latency (10 cycles) and the four-state check. The hand-off's read-back read all 19 files.

Weaknesses
----------

* The setup margin is 0.022 ns, and the ten worst endpoints are all u_taps1 read data within 0.14 ns. u_taps1's clock pin (2.421 ns) still stands inside the span of its flops (2.380 to 2.467 ns), short of the plan's lead of about 0.2 ns; a second pad on the same branch (pad_86, 0.145 ns on the same database) would leave the pin at about 2.31 ns, inside the window. The step removes one pad a run, and no run with two has been made.
* On the worst path the read data takes 0.67 ns from the SRAM's pin to its flop through two wire buffers (wire20439 and wire20436, 126 and 89 fF), after a 6.797 ns access. No placement step draws these flops to the SRAM's pins.
* The routed tree and its pads are route-13's; no run has rebuilt the tree with the ECO's clock moves folded into the tree stage.
