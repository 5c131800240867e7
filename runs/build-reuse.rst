Build reuse by content
======================

The build folder outlives the checkout, but the Makefile used to judge each stage by file dates. A fresh checkout renews every date, so every stage ran again, and several inputs were missing from the rules: flow/common.tcl and the constraints after the floorplan, the scripts that stages source, and NUM_CORES, at which the runs repeat exactly only at a fixed value.

Each stage now keeps a stamp, BUILD/stamps/NAME, written by scripts/stage.sh after a good run. The stamp holds the content hash of every file the stage reads, the variables that change its result, the stamps of the stages before it, a hash of the stage's recipe as make expands it (with the checkout and build folders taken out), and the hash of every output. The stage is reused when all of these match and prints ``NAME: inputs unchanged, reused``. Otherwise it runs and its line names what changed. The old stamp and outputs are deleted before a run, so a failed run leaves no stamp. Checks (check_floorplan, the bad cases, flop_report), handoff and signoff run on every call. ``make -n`` runs scripts/stage.sh as well, because its line calls make, and prints each stage's verdict without touching a stamp.

Stage inputs
------------

"Common" is flow/common.tcl, the platform's setRC.tcl, and the LEF and the slow and fast Liberty of the standard cells and the three SRAM masters. "Constraints" is SDC_FILES and the files they source. Every OpenROAD stage also records NUM_CORES and the OpenROAD version.

.. list-table::
   :header-rows: 1
   :widths: 12 14 44 30

   * - Stage
     - After
     - Files read
     - Outputs
   * - synth
     - none
     - ``rtl/*.sv``, flow/config.mk, the first SDC file and the file it sources, standard cell and SRAM LEF and slow Liberty, the ORFS synthesis scripts, its Makefile and variables.mk, the platform's config.mk and ``cells_*.v``, with NUM_CORES, FLOW_HOME and the Yosys version
     - 1_synth.v, reports/synth_stat.txt
   * - floorplan
     - synth
     - flow/floorplan.tcl, common, constraints
     - 2_floorplan.odb
   * - scan
     - floorplan
     - flow/scan.tcl, common, constraints
     - 3_scan.odb
   * - pdn
     - scan
     - flow/pdn.tcl, common, constraints
     - 4_pdn.odb
   * - place
     - pdn
     - flow/place.tcl, flow/stitch.tcl, flow/timing.tcl, common, constraints, SHIFT_SDC_FILES
     - 5_place.odb, place.png
   * - cts
     - place
     - flow/cts.tcl, flow/timing.tcl, common, constraints, SHIFT_SDC_FILES
     - 6_cts.odb, cts.png
   * - route
     - cts
     - flow/route.tcl, common, constraints
     - 7_route.odb
   * - extract
     - route
     - flow/extract.tcl, common, OpenRCX rules
     - 7_route.spef
   * - eco
     - route, extract
     - flow/eco.tcl, common, constraints
     - 7_eco.odb
   * - finish
     - eco
     - flow/finish.tcl, common, constraints
     - 8_final.odb, 8_final.def, 8_final.v, final.png
   * - gds
     - finish
     - flow/gds.py, standard cell and SRAM GDS and LEF, sg13g2.lyt, sg13g2.map, with the KLayout version
     - 8_final.gds
   * - views
     - finish
     - flow/views.tcl, common, typical Liberty, OpenRCX rules, constraints, SHIFT_SDC_FILES
     - the SPEF, LEF, three Liberty files and two SDC files in views/
   * - clock_report
     - finish, views
     - scripts/clock_report.tcl, common, constraints
     - reports/clock_report.txt, copied to handoff/

No stage reads tests/cases. The bad cases that do are checks and run every time.

Runs
----

Two fresh checkouts of commit 7e9bf9a with the new Makefile and scripts/stage.sh shared one build folder, at NUM_CORES 4. The command was ``make place check_floorplan`` unless stated.

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Case
     - Ran
     - Reused
     - Time
   * - First checkout, empty build folder
     - synth to place
     - none
     - 5 min 46 s
   * - Second checkout
     - none
     - synth to place
     - 3.6 s
   * - Every file and database touched
     - none
     - synth to place
     - 3.5 s
   * - One comment line changed in flow/pdn.tcl
     - pdn, place
     - synth, floorplan, scan
     - 4 min 53 s
   * - flow/pdn.tcl restored, scripts/test.sh
     - pdn, place
     - synth, floorplan, scan
     - 372 s (flow step)
   * - ORFS Makefile added to synthesis's inputs
     - synth to place
     - none
     - 6 min 13 s
   * - The same again
     - none
     - synth to place
     - 3.5 s

The comment change and the run after it gave lines such as:

.. code-block:: text

   scan: inputs unchanged, reused
   pdn: changed flow/pdn.tcl, running
   pdn 6 s
   place: changed pdn, running
   place 268 s

``make -n place NUM_CORES=2`` gave ``synth: would run (changed NUM_CORES recipe)`` and every later stage after it.

Placement repeats exactly at a fixed thread count. The comment change left 4_pdn.odb byte for byte as it was, and the two placements from it gave the same 5_place.odb and place.png. After the ORFS Makefile was added, the new netlist differed from the old one in its hash, but 2_floorplan.odb to 5_place.odb came out identical. A stage is judged by the stamps of the stages before it rather than by their outputs alone, so place still ran after the comment change. That costs a run when an edit leaves the result as it was, and never reuses a stage whose upstream inputs changed.

scripts/test.sh in the second checkout, with NUM_CORES 4, ended with ``12 passed, 0 failed`` in 8 min 32 s. The sign-off function checks gave SIGNOFF PARTIAL with design, bench, coverage and mutants passed and lock not applicable.

Clock report
------------

The chain to GDS is route, extract, eco, extract_eco, eco2, finish, gds, then views, clock_report and handoff. clock_report runs on 8_final.odb with the views' slow and fast SPEF, and clock_report_bad on the same database looks for the edited gate's own miss (its clock pin is no longer on its routed trunk wire). A report that names a missed target goes on to the hand-off; scripts/signoff.sh holds the targets.

The later stages were run in runs route-4 and route-5. route-4 ran make signoff from an empty build folder in a fresh checkout: every stage ran once. route-5 ran make signoff in another fresh checkout whose build folder held a copy of route-4's stages up to extraction with their stamps; the ECO script had changed between them:

.. code-block:: text

   synth: inputs unchanged, reused
   floorplan: inputs unchanged, reused
   scan: inputs unchanged, reused
   pdn: inputs unchanged, reused
   place: inputs unchanged, reused
   cts: inputs unchanged, reused
   route: inputs unchanged, reused
   extract: inputs unchanged, reused
   eco: no stamp, running

Not run
-------

The stamps record the tools by their version strings and ORFS by its synthesis scripts and makefiles alone. They do not see environment variables that ORFS reads and flow/config.mk does not set, and two makes on one build folder at once are not guarded against.
