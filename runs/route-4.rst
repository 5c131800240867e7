Closure run with the RTL of the capture-phase change
====================================================

Run route-4 was one make signoff from an empty build folder in a fresh checkout of commit 903a0ad beside the locked limits, with 8 threads and the ECO in the chain to GDS (one pass). It took 4,716 s: 3,421 s of stages to the hand-off and 1,293 s of sign-off and the project's checks. The RTL is that of commit 8cd7f8f (capture latency at every clk_adc phase), 91,332 cells synthesized, 43,753 without buffers.

What changed against route-3, by class:

- C1: the wire model and the extraction of run calib-2.
- C2: placement free apart from the port registers (runs route-4a and route-4b record the attempts that failed).
- C3: repair on the global routes with slew and capacitance margins of 30 and 40%; the ECO buffers drivers left over the slew limit.
- C4: DAC and ADC registers held at their pins, trunk round u_taps1, ADC input branch aimed at 0.45 to 0.6 ns.
- C5: 0.1 ns more hold margin at the SRAM inputs in every repair.
- C6: the ECO frees resized cells and routes every net again.

.. code-block:: text

   stage                  route-3                         route-4
   tree stage, slow       -                               setup +0.029 ns, hold +0.115 ns
   global route           0 overflow, 89 s                0 overflow, 100 s
   after repair on GRT    setup -0.088 ns (estimate)      setup -1.182 ns (estimate)
   routed, extracted      setup -1.494 ns (sign-off)      setup -1.405 ns (the flow's extraction = sign-off's)
   after the ECO          not in the chain                setup -0.404 ns, hold met, 0 violations, 0 antennas
   sign-off               SIGNOFF OPEN                    SIGNOFF OPEN, lock compared and passed

The estimate after repair on the global routes now reads close to the extraction (-1.182 against -1.405 ns) where route-3's read -0.088 against -1.494 ns; the repair before routing could not close what it now sees. The ECO took setup to -0.404 ns on 9 endpoints, now in u_pd.tap[0] (u_tap.burst_low_i to ii_low[20]), and hold to +0.023 ns at the fast corner (-0.024 ns in route-3).

Sign-off (runs/reports/signoff_route4.txt): lock, drc, lvs, equiv, gatesim, rtl, power (21.82 mW), ir (0.33%, 3.97 mV), bench, coverage, mutants and every layout and constraint check pass. Open:

- slack: setup -0.404 ns at the slow corner on 9 endpoints.
- electrical: 10 pins over the capacitance limit at the slow corner (worst a hold buffer at 349 fF and u_interp.u_taps1.rdata[8] at 342 fF, against 300; route-3 had 56), no slew or fanout miss (route-3: 113 slew pins); and 146 ports that meet logic without a buffer. That item is new: the port registers held at their pins leave no buffer that repair_design used to add on the long port wires. Ports need buffer_ports before placement.
- clocks: clk_adc port registers 0.525 ns from the clock's mean against 0.5 ns (the ADC input branch at 0.44 ns, the rest of clk_adc up to 1.24 ns); clock-pin slew of 345 ps at the typical corner on 22 pins, at u_rst_dac.stage1 and others on the ungated east tap, whose buffer stands 300 um south of its sinks (routed 1,199 um against 328 um Manhattan).

The per-region clock report (runs/reports/clock_report_route4.txt) meets clk_dac skew (0.516 / 0.337 ns), clk_bb and the gated share (92.3%), and misses clk_dac insertion (2.366 to 2.881 ns: the synchronizers 2.881, the DAC port 2.862, u_taps1 2.850 and u_taps0 2.771 ns) and clk_adc skew (0.803 ns), because the ADC input branch, lowered for the ADC input hold that route-3 left at 3 ps, now runs 0.4 to 0.8 ns ahead of the rest of clk_adc.

The project's checks: gated share, floorplan, final floorplan and its bad input, scan shift through all eight chains (4,839 flops; the falling-edge stage left out with its scan inputs tied low), latency and four-state pass; the clock report fails as above, and its bad input fails as it should. The hand-off folder built and read back (READBACK PASS: 19 read).
