inbound_tx_pd3's capture channel raised
=======================================

Run place-7 placed inbound_tx_pd3 twice at 8 threads, in two fresh checkouts of commit d5a7bbc with one change to flow/floorplan.tcl: the interpolator channel takes at most ``interp_spare_max`` of the east column's spare height beyond its logic's channel, and the rest raises u_capture.u_ref and u_interp.u_taps1, so that the capture channel grows north of the mid-point. The two trials set ``interp_spare_max`` to 150 and 100 um, and each ran ``make place LEVEL=inbound_tx_pd3 NUM_CORES=8``. The baseline is the placement of run pd3-route-4 (the floorplan of commit e0063eb, 8 threads). The 150 um file is the one committed in aad266a, byte for byte, and run pd3-route-5 goes on from that trial's build folder, its stages to placement reused by content.

Figures come from scripts/place_report.tcl with the placement estimate (runs/reports/place_report_pd3_place7_base.txt, _cap150.txt and _cap100.txt), from the new scripts/unit_bands.tcl (registers of each unit by band around u_taps1; runs/reports/unit_bands_pd3_place7_*.txt; it ends UNIT BANDS FAIL with exit status 1 on a database whose registers are unplaced, seen on the trial's 2_floorplan.odb), and from the place stage's own timing and global-route reports.

The cause
---------

Run pd3-route-4 gave all 215 um of the derivative's spare column height to the interpolator channel (341.6 um, against 126.5 um for its logic). At inbound_tx the spare is 143.6 um (channel 273.6 um). Placement filled the derivative's wider channel east of u_taps1's west end with 198 of u_adapt's registers, 48 of u_pd's and 13 of the capture wrappers' read registers (baseline row below), while the rest of u_adapt and u_pd lies south of the macro. Their cones crossed u_taps1, and the routed slack of each ECO pass moved by 0.3 ns (runs/pd3-route-4.rst). u_adapt reads both capture macros, so the height belongs beside them.

Placed
------

.. list-table::
   :header-rows: 1

   * - Figure (placement estimate, slow corner)
     - baseline (pd3-route-4)
     - spare at most 150 um (committed)
     - spare at most 100 um
   * - Capture channel raised / interpolator channel
     - 0 / 341.6 um
     - 64.1 / 277.4 um
     - 114.1 / 228.2 um
   * - u_taps1 south edge
     - y 1,466.6 um
     - y 1,530.9 um
     - y 1,580.0 um
   * - u_adapt registers north of u_taps1, east / west of its west end (of 1,091)
     - 198 / 428
     - 118 / 372
     - 44 / 319
   * - u_pd registers north-east of u_taps1 (u_pd's own, not the taps')
     - 48
     - 0
     - 0
   * - u_capture.u_ref / u_fb registers north-east of u_taps1
     - 8 / 5
     - 0 / 0
     - 0 / 0
   * - Interpolator registers south of u_taps1 (of 550)
     - 7
     - 15
     - 82
   * - Cells south of u_taps1 on cones whose source and sink lie north of it
     - 12
     - 12
     - 9
   * - pair_i / pair_q setup
     - +1.806 / +1.868 ns
     - +1.469 / +1.679 ns
     - +1.515 / +1.340 ns
   * - clk_dac setup, worst (place stage)
     - +0.222 ns
     - +0.305 ns
     - -0.053 ns on 3 endpoints (u_pd.mag_max)
   * - Global-route usage / overflow
     - 27.50% / 0
     - 26.28% / 0
     - 26.23% / 0
   * - ADC FIFO, median distance from the ADC pins
     - 253 um
     - 253 um
     - 253 um

At 100 um the interpolator channel is too short for its own logic: 82 of its registers fall south of u_taps1, and clk_dac setup is missed at placement. At 150 um u_pd and the capture wrappers leave the north band, u_adapt's registers there fall by 80, the interpolator keeps its logic north of the macro (15 registers south of it), and clk_dac setup gains 83 ps. The pair stages lose 0.34 ns of their 1.8 ns placed margin but keep 1.47 ns. The 150 um rule is committed. At inbound_tx the spare is 143.6 um, under the bound, and its floorplan database is the same file as before, byte for byte (2_floorplan.odb at aad266a against d5a7bbc, same MD5).

What went unchecked
-------------------

The trials were not taken past placement, and the 150 um bound was set between two trials, not derived. u_adapt still keeps 118 registers north-east of u_taps1; whether its cones still cross the macro is measured only once routed, in run pd3-route-5.
