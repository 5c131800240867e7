Run route-16: SIGNOFF PASS from an empty build folder
=====================================================

make signoff NUM_CORES=8 RUN=route-16 SIGNOFF_ARGS=--record in a fresh checkout of commit 1fd0ad4 beside the locked limits, with an empty build folder, so that every stage ran from the committed files: synthesis 49 s, floorplan 6 s, scan 2 s, power grid 5 s, placement 242 s, tree 174 s, routing 2,304 s, the three ECO passes 799, 753 and 801 s, fill 72 s, GDS 14 s, the views, the clock report, the hand-off (126 s) and its read-back (70 s), then the whole sign-off (1,217 s) and the project's checks. make signoff took 7,149 s. The flow is the one of route-15 (commit 1fd0ad4 changes only records and documents after 52d52d9).

Result: SIGNOFF PASS inbound_tx, 29 checks passed, the lock compared, frozen, rebuilt, levels, faults and record not applicable; the project's 10 checks passed.

The rebuild repeats route-15:

* The floorplan, scan, power grid, placement and tree databases are byte for byte those of route-15's build folder. The synthesized netlist differs only in its source-path attributes. The routed database is not byte for byte the same (it is 20 bytes longer; its content was not compared further), but the extraction of it and of the final database differ from route-15's only in the SPEF date line.
* The reports of the three ECO passes are line for line those of route-15 but for the run times.
* The 16 figures that sign-off wrote to runs/signoff.csv equal route-15's (setup +0.022435 ns, hold +0.041098 ns, power 22.3619 mW, cell area 823,467 um2, wire length 3,070,300 um).
* The clock report is line for line that of route-15.

So route-15's figures in the README and in runs/route-15.rst stand for a build from the committed files alone.
