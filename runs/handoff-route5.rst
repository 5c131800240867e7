Hand-off views of run route-5
=============================

Run route-5 was one make signoff in a checkout of commit 32b7699 with 8 threads, into a build folder whose stages from synthesis to extraction were reused unchanged (its routed database is byte for byte that of route-4). flow/eco.tcl had changed, so the run took its two passes on the routed database (eco 1,019 s, extraction of the first pass's routes 20 s, eco2 824 s), then fill, GDS, views, the clock report on the final database and the hand-off. It stopped at the read-back of the hand-off after 2,340 s, so neither sign-off nor the project's own checks ran.

.. code-block:: text

   eco2 824 s
   ...
   FAIL  netlist inbound_tx.v: Error: 171 .../flow/handoff/inbound_tx.v line 1222, syntax error
   READBACK FAIL: 6 read, 8 failed (tool logs in .../flow/handoff_work/readback)
   make: *** [Makefile:234: handoff] Error 1
   make signoff exit 2, 2340 s

scripts/handoff.sh collected the hand-off from 8_final.odb with the constraints of the same checkout. It copied the GDS, the LEF, the three Liberty views and the slow and fast SPEF of the views stage, and made the netlist, the scan chain trace, four SPEF files and the SDC of both modes in OpenROAD sessions of flow/handoff.tcl (netlist 4 s, chains 1 s, each extraction 13 to 16 s, SDC 36 and 35 s). MANIFEST.txt records run route-5, commit 32b76993ad4822f3192b8516643679af54b67003 (not modified) and the database's sha256 bc8add15...ee972c.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - Made by
   * - inbound_tx.gds
     - 60,122,698
     - flow/gds.py (copy)
   * - inbound_tx.lef
     - 32,474
     - views.tcl (copy), the same file as route-4's
   * - inbound_tx_slow.lib, _typ.lib, _fast.lib
     - 148,532, 148,529, 148,514
     - views.tcl, one corner a session, VDD and VSS as pg_pin groups (copy)
   * - inbound_tx.v
     - 7,997,815
     - handoff.tcl, supply pins, 106,361 filler cells left out
   * - inbound_tx_patterns.spef, _min, _nom, _max
     - 53,316,481 to 62,382,782
     - handoff.tcl, one rule set a session
   * - inbound_tx_slow.spef, _fast.spef
     - 53,303,681, 53,336,329
     - views.tcl, the patterns extraction with its capacitance scaled by 1.12 and 0.88 (copy)
   * - inbound_tx_func.sdc, _shift.sdc
     - 220,233, 222,052
     - handoff.tcl, constraints as read
   * - scan_chains.txt
     - 522
     - handoff.tcl
   * - clock_report.txt
     - 8,407
     - scripts/clock_report.tcl on the final database (copy)

The netlist fails at the first of the ECO's slew buffer nets. flow/eco.tcl now names its buffers and nets after the stage it writes (ECO_OUT, 7_eco and 7_eco2), where route-4's single pass named them eco_slew. The first pass gave six drivers a buffer, and write_verilog wrote their names unescaped, although a Verilog identifier cannot begin with a digit:

.. code-block:: text

    wire 7_eco_slew_2_net22241;
    sg13g2_buf_8 7_eco_slew_122247 (.A(7_eco_slew_1_net22240),

The flow's own 8_final.v holds the same 18 lines (six buffers, their six nets and the six drivers of those nets). Every OpenSTA session of the read-back links the netlist first, so the six SPEF files and both SDC were not read, and the ports were not compared. The buffer and net names must begin with a letter, and the run must be made again from the ECO.

What was read back:

.. code-block:: text

   READ  MANIFEST.txt: 16 files match their sizes and sha256, run route-5, commit 32b76993ad4822f3192b8516643679af54b67003
   READ  lef inbound_tx.lef: macro inbound_tx, 1289.76 x 2056.32 um, 198 signal pins (east Metal3 59, south Metal2 18, west Metal3 121), supplies VDD/VSS on TopMetal1 (34 shapes)
   READ  gds inbound_tx.gds: top cell inbound_tx, 484 cells, box (0,0;1289.76,2056.32) um, 35 layers with shapes
   READ  liberty inbound_tx_slow.lib: library inbound_tx_slow, cell inbound_tx, 198 pins, 321 timing arc sets

The LEF and the GDS stay inside the outline, so the clock pins no longer reach 0.5 um beyond the west and east edges as in route-3. The three Liberty views carry pg_pin groups for VDD and VSS at their own corner's voltage. The chains in scan_chains.txt are the same as route-4's (705 flops on chains 0 to 4, 700 on chain 5, 226 on chain 6 and 388 on chain 7, 4,839 in all), with u_adc_port.u_msb_fall.stage1 left out and its scan inputs tied low.

.. list-table:: The flow's figures against route-4 (the views' extraction at sign-off's corners)
   :header-rows: 1

   * - Figure
     - route-4
     - route-5
   * - clk_dac setup, functional mode, slow
     - -0.404 ns
     - -0.341 ns
   * - Hold, worst of both corners
     - +0.023 ns
     - +0.042 ns
   * - Write pointer MSB to its synchronizers, 1.0 ns bound
     - -0.039 ns
     - -0.055 ns
   * - clk_dac insertion, slow
     - 2.366 to 2.881 ns
     - 2.389 to 2.873 ns
   * - clk_dac skew, slow / fast
     - 0.516 / 0.337 ns
     - 0.484 / 0.326 ns
   * - clk_adc skew, slow
     - 0.803 ns
     - 0.816 ns
   * - Read-back
     - PASS, 19 read
     - FAIL, 6 read, 8 failed

The second ECO pass added no slew buffer and stopped its setup repair on RSZ-0074, keeping 12 changed nets, and both passes routed with 0 violations and 0 antenna nets. The clock report ends CLOCK REPORT FAIL on six misses, as route-4's did.

Not done: sign-off, the project's checks (scan shift, latency, four-state, floorplan) and the clock report's bad input did not run on route-5. The netlist, SPEF and SDC of the hand-off were not read back, no LVS was run on the hand-off netlist, and no DRC or LVS on the GDS.
