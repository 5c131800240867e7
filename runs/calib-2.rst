Signal wire model
=================

Run calib-2 asked why the repairs before routing missed what sign-off found on run route-3: after repair on the global routes the estimate read -0.088 ns of setup, the flow's own extraction of the routed database -0.964 ns and sign-off -1.494 ns. scripts/wire_calibration.tcl read route-3's final database, removed its routed wires, routed the same nets globally as flow/route.tcl does, and wrote the global-route and placement estimates as SPEF beside sign-off's slow-corner extraction, with the slack of the worst endpoints under each. scripts/compare_wires.py compares the SPEF files net by net (runs/reports/calib2_wires.txt, calib2_endpoints.txt).

Three causes were found.

- The platform's wire file gives each via 2 ohm, and set_layer_rc writes that figure into the database. The flow's extraction (flow/extract.tcl) then read it from the routed database, while sign-off sets the tech LEF's 20 ohm a cut (22 for Cont, 4 and 2.2 for the top vias). The flow's extraction read -0.964 ns where sign-off read -1.494 ns on the same wires.
- Sign-off's slow and fast corners scale the nominal extraction's capacitance by 1.12 and 0.88 and keep its resistance. The flow extracted once and used the nominal figures at both corners.
- The platform's layer resistance is three to five times the tech LEF's 0.103 ohm a square at the 0.2 um width on Metal2 and Metal3. On long nets this hid the missing via resistance: the global-route estimate read 0.70 to 0.98 of the extracted resistance above 50 fF and 1.2 to 1.6 times too little below 10 fF. The placement estimate (2.07 ohm a um, no vias) read long nets at 0.39 to 0.70 and short nets at 1.8 to 3.2 of the extraction.

.. code-block:: text

   global-route estimate against sign-off (slow), nets by estimated wire capacitance
                         before (platform model)      after (calibrated model)
   estimate (fF)   nets   C ratio  R ratio           C ratio  R ratio
   50 to 100       1433    1.094    0.976              0.963    0.822
   100 to 200       620    1.186    0.863              1.046    0.857
   over 200          96    1.086    0.703              1.025    0.832

Decisions (flow/common.tcl, flow/extract.tcl, flow/views.tcl):

- Vias get the tech LEF's resistance in the estimate and in every extraction of the flow.
- Signal layers are estimated at 0.515 ohm a um (the tech LEF's sheet resistance at the minimum width) and the platform's capacitance, scaled by 1.12 at the slow corner and 0.88 at the fast corner. The placement estimate, which has no vias, takes 0.9 ohm a um, since 0.515 read 1.5 to 1.8 times too little there. Clock wires keep run calib-1's 0.8 ohm and 0.18 fF a um, with the same corner scaling.
- The flow's extraction writes slow and fast SPEF files scaled as sign-off's corners. On route-3's final database they equal sign-off's slow and fast SPEF net for net (ratio 1.000 in every class).

What the model cannot fix: single nets differ from the estimate by up to 2.8 times. At the 95th percentile the extraction of a net over 50 fF read 1.6 to 1.7 times its global-route estimate, mostly coupling in bundles, at about the same resistance. The net that decided route-3's worst path (_081734_, the last stage of the u_interp.pair_q to quad_q carry chain) read 138 fF in the estimate and 358 fF extracted: it ran round the west end of u_taps1. The worst endpoint therefore still reads -0.121 ns in the calibrated global-route estimate against -1.494 ns extracted. The repair before routing was given slew and capacitance margins of 30 and 40% for the spread, and the placement was changed so that this path no longer runs round the SRAM (runs route-4a and route-4).
