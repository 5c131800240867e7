Hand-off views of run route-3
=============================

scripts/clock_report.tcl was run on the final database of route-3's rebuild from a clean checkout (the whole sign-off run in runs/route-3.rst), with the views' extraction, and written to the build's handoff folder as the delivered clock report. It reads the same figures as runs/reports/clock_report_route3.txt and ends CLOCK REPORT FAIL on the same three misses.

scripts/handoff.sh then collected the hand-off from that database, with the constraints of the same checkout and 4 threads. It copied the GDS, the LEF and the three Liberty views that make views had written, and made the netlist, the scan chain count, four SPEF files and the SDC of both modes in OpenROAD sessions of flow/handoff.tcl (netlist 3 s, chains 1 s, each extraction 14 to 16 s, each SDC 36 to 44 s). The three Liberty views were checked to be at their own corner's voltage and temperature, since views.tcl writes one corner a session. MANIFEST.txt records the commit of the checkout that ran the scripts, with "modified", and the path and sha256 of the database.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - Made by
   * - inbound_tx.gds
     - 59,050,070
     - flow/gds.py (copy)
   * - inbound_tx.lef
     - 32,497
     - views.tcl (copy)
   * - inbound_tx_slow.lib, _typ.lib, _fast.lib
     - 147,980, 147,953, 147,926
     - views.tcl, one corner a session (copy)
   * - inbound_tx.v
     - 7,866,505
     - handoff.tcl, supply pins, 107,349 filler cells left out
   * - inbound_tx_patterns.spef, _min, _nom, _max
     - 51,991,947 to 60,578,071
     - handoff.tcl, one rule set a session
   * - inbound_tx_func.sdc, _shift.sdc
     - 220,459, 222,338
     - handoff.tcl, constraints as read
   * - scan_chains.txt
     - 501
     - handoff.tcl
   * - clock_report.txt
     - 7,922
     - scripts/clock_report.tcl on the final database (copy)

The extractions gave each via the kit's resistance, which flow/common.tcl now sets on a database before extraction. The route-3 database and the views made from it carry the platform's tenth of that, so the hand-off's SPEF times worse than the views' own, and the Liberty views still rest on the lighter vias.

.. list-table:: clk_dac at the slow corner, functional mode
   :header-rows: 1

   * - Parasitics
     - Setup (ns)
     - Hold (ns)
   * - views.tcl extraction, platform via resistance (reports/timing_func_slow.txt)
     - -0.964
     - -0.047
   * - inbound_tx_patterns.spef, kit via resistance, read back in OpenSTA
     - -1.210
     - -0.069
   * - sign-off's extraction (runs/reports/signoff_whole_route3.txt)
     - -1.494
     - -0.024

scripts/handoff_read.sh read every view once and passed 17 reads:

.. code-block:: text

   READ  lef inbound_tx.lef: macro inbound_tx, 1289.76 x 2056.32 um, 198 signal pins (east Metal3 59, south Metal2 18, west Metal3 121), supplies VDD/VSS on TopMetal1 (34 shapes)
   NOTE  lef inbound_tx.lef: shapes reach (-0.5,0;1290.26,2056.32), beyond the macro's (0,0;1289.76,2056.32)
   READ  gds inbound_tx.gds: top cell inbound_tx, 485 cells, box (-0.5,0;1290.26,2056.32) um, 35 layers with shapes
   READ  netlist inbound_tx.v: top inbound_tx, 200 ports, 54502 instances, 7 SRAMs, linked with sg13g2_stdcell_slow_1p08V_125C.lib and the SRAM models
   READ  sdc inbound_tx_func.sdc: clocks clk_dac, clk_adc, clk_bb, worst setup -1.210 ns, worst hold -0.069 ns with sg13g2_stdcell_slow_1p08V_125C.lib and inbound_tx_patterns.spef, 0 unconstrained endpoints besides the supply ports
   READ  ports: lef_pins match the netlist's 200 ports
   READBACK PASS: 17 read

The chains traced in the final database hold 701 flops each on chains 0 to 4, 699 on chain 5, 226 on chain 6 and 388 on chain 7, the lengths that scripts/scan_shift.py counted in the netlist. On tests/cases/handoff_bad the read-back failed as it must, on the truncated LEF, on the SDC that sources a missing file and on both files against the manifest (READBACK FAIL: 13 read, 5 failed).

Not done or found wanting: make clock_report reports the clock tree stage (6_cts.odb, estimated from placement), so the routed report was run outside make for this hand-off. The three clock pins reach 0.5 um outside the west and east edges in the LEF and the GDS. The Liberty views list VDD and VSS as input pins without a pg_pin group. OpenSTA warns on 108,990 supply connections of the netlist, because the standard cell Liberty has no supply pins. No LVS was run on the hand-off netlist, the SDC were timed at the slow corner only, and the min, nom and max SPEF were read for annotation only.
