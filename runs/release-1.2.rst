Release 1.2
===========

Release 1.2 of inbound_tx is the build of run release-1.2: one ``make signoff RUN=release-1.2 RELEASE=1.2`` at the Makefile's default of 8 threads, in a fresh checkout of commit 401af09 beside the locked limits, with the build folder linked to an empty folder, so that every stage ran from the committed files. The design is signed off. The RTL is that of commit 8cd7f8f, as in release 1.1, and the flow that of run route-20 (commit b6d7e09): the low-power clock tree of runs/clock-power-1.rst, with the tree stage's SRAM window of 2.24 to 2.41 ns and the ECO's hold margins of 0.06 and 0.045 ns. Commit 401af09 adds only route-20's records, its figures in runs/signoff.csv among them, to b6d7e09.

Verdicts on that build
----------------------

.. code-block:: text

   make signoff (whole run, no --record)   SIGNOFF PASS inbound_tx: 30 passed; not applicable: frozen, rebuilt, levels, faults
                                           record: 18 of 18 items passed (compared with runs/signoff.csv of route-20)
                                           project checks: 10 passed, 0 failed
   signoff ... --release                   SIGNOFF PASS inbound_tx: 30 passed; not applicable: frozen, rebuilt, levels, faults (534 s)

make signoff took 6,670 s from the empty folder (synthesis 53 s, placement 250 s, tree 192 s, routing 1,958 s, the three ECO passes 662, 682 and 762 s, fill 61 s, GDS 11 s, views 206 s, clock report 42 s, hand-off 142 s and read-back 73 s, then sign-off 1,440 s and the project's checks). The lock check compared 3 of 3 items, the testbench among them. The sign-off output is in runs/reports/signoff_release12.txt and the --release output in runs/reports/release_release12.txt.

What --release noted, besides the notes of the whole run: the kit's extra rules were not run, since this is a release of over 10,000 cells; density was not checked; the SRAMs are black boxes in LVS and DRC, not checked inside; activity comes from a run without cell delays, so glitch power is left out; and the surviving mutants 4, 16, 18, 93, 94, 96 and 109 are listed, with 10 and 15 set aside by rule without proof (mutants 90% and control mutants 80%, above their bars).

Open rows: none. signoff/pending is empty, and no item failed.

Figures
-------

Every figure of sign-off's report.json equals route-20's but the RTL simulation's run time: setup +0.043793 ns (u_reg_port.acc_addr[0] to answer_rdata[29], slow corner), hold +0.056392 ns (fast corner; +0.187 ns slow), power 17.23 mW of which the clock network 5.98 mW (release 1.1: 11.06 of 22.36 mW), IR drop 0.134% (1.60 mV, VSS), utilization 56.4%, 91,332 synthesized cells. The per-region clock report on sign-off's extraction (runs/reports/clock_report_release12.txt) is line for line that of route-20 (runs/reports/clock_report_route20.txt) but for its header: clk_dac 2.259 to 2.676 ns with the SRAM clock pins at 2.310 to 2.439 ns, skew 0.417 ns slow and 0.187 ns fast; clk_adc skew 0.423 ns; clk_bb skew 0.157 ns; gated share 92.3%. The routed picture (doc/figures/route.png) is byte for byte route-20's.

Hand-off
--------

make handoff ran within make signoff. The manifest (runs/reports/manifest_release12.txt) names release 1.2, run release-1.2, commit 401af09b221080eed1546aeecc5542a0fe272b65 and the final database's sha256 669c75838b20c37afbb208979c5c130281182e0cca7f535452f148865e2e2bde. The LEF is byte for byte release 1.1's.

.. code-block:: text

   sha256                                                                 bytes  file
   29c27f9adbd618de315646fc5e9ad2792526f23a04b3c0b3d2442c1cfdf6a33d        7838  clock_report.txt
   8e65d3c725fe8dd5b48c68248f83af33ff59887bb13a68555d3a905492539c19    58906876  inbound_tx.gds
   6883bf32f50828a98ef4e275e80929d920fced6fbf72c6ca9bc4483c720b1ddf       32474  inbound_tx.lef
   d303b63bf04175bd1a2a72ca3b13e366ef7c3c4f206531b53e72cde9cfa0fd16     7758169  inbound_tx.v
   405abd672619ab264bf009c4e77edc71b4266d9870e729847adb1c897625dd1d      148514  inbound_tx_fast.lib
   dbb5172dbe0e9d29c4a56f46199daa2f56de80248dfce2d2b761549e34a6432f    52666167  inbound_tx_fast.spef
   5f0bcdf16641097e312f2a6f84c700537d692b4b9f6247678c88e5872b713f5c      220925  inbound_tx_func.sdc
   1576ed57284c10f9aee1e7df10f7babcf4c5ceac2fa261d3d5d202805a13c70f    61624387  inbound_tx_max.spef
   b13d2da09fcc7b0ffcd951486c7c3745009da41fb08aa9815fd316779a3f51b9    61221356  inbound_tx_min.spef
   e981b5a53b087d38dd3f8e645e93515688ceffea68dd47f96f2f87addb63f8f9    61436371  inbound_tx_nom.spef
   8ef8ffe9c1e1f3de23d0e1a7efcb42d1bd623bbdd955e994c7879170d9965aca    52646741  inbound_tx_patterns.spef
   9f47fd0ac38bce674dea9a708fe9d503732f319fdbdd754746a89360d8de8054      222694  inbound_tx_shift.sdc
   2eb2f27e8152acb2156ca7aadc9df5dade1d2a4ff0f7399a1f1f7662034d1531      148522  inbound_tx_slow.lib
   d352ec24fe6a16edb8790b836c9233bb8c53ba8f7c292eeba27f2f44cc79faa6    52634215  inbound_tx_slow.spef
   ba0a44d9b928e8e61ac65f2c18328ceedc0b6e8bf9ed35a23cc07dde689a11ae      148518  inbound_tx_typ.lib
   8d2c59949a7ff3d1464c71d6a7fd0faee006f921aeb182a00a30abb54ab2adff         524  scan_chains.txt

The read-back (runs/reports/readback_release12.txt) ended READBACK PASS with 19 items read: every file against its size and sha256 in the manifest; the LEF and the GDS in KLayout (outline 1289.76 x 2056.32 um, 198 signal pins, 484 GDS cells); each Liberty view in OpenSTA (198 pins, 321 arc sets); the netlist linked with the slow Liberty and the SRAM models (200 ports, 54,551 instances, 7 SRAMs); each of the six SPEF files annotated on the netlist with every driven net covered; both SDC files timed on the netlist with the patterns SPEF (func: worst setup +0.092 ns, worst hold +0.157 ns; shift: +5.502 and +0.157 ns; no unconstrained endpoint besides the supplies); and the ports of the LEF and of each Liberty view against the netlist's. What it did not read: scan_chains.txt and clock_report.txt are checked for presence and checksum only, the GDS is not checked for DRC or LVS there (sign-off's drc and lvs ran on the same build's GDS), and the read-back's timing uses the slow Liberty and the patterns extraction only, not sign-off's corners.

Known weaknesses
----------------

From runs/route-20.rst and runs/clock-power-1.rst, which this build repeats: the worst setup path runs through four sg13g2_buf_1 fanout buffers of the placement stage's repair; the SRAM clock pins lead their regions' flops by 0.04 to 0.15 ns rather than the plan's 0.2 ns, and the two gain SRAMs' pins stand inside their flops' span; the framer's latest flops reach 2.676 ns, 0.024 ns under the ceiling; the ECO still upsizes two tap drivers for their routed slew and keeps the pad ahead of u_taps1; and the ECO's repair_timing starts from other slack figures than the extraction's.

The README
----------

The README's design paragraph, picture, status and targets table give this run. Each row of its targets table was compared with this run's sign-off figures (build/signoff/inbound_tx/report.json: setup_slack_ns 0.043793, hold_slack_ns 0.056392, hold slow 0.187158, power_mw 17.228, clock_power_mw 5.978, ir_drop_pct 0.134, utilisation_pct 56.37, synth_cells 91,332, die_area_um2 2,652,159, bench_adapt_cycles 1,540, router_violations 0, drc_violations 0), with its clock report (insertion, skew, gated share, SRAM clock pins) and with the project's checks of the same run (scan shift through 8 chains, latency 10 cycles, floorplan and gated share). The capture-latency row comes from scripts/capture_phase.sh at the RTL of commit 8cd7f8f, which this run did not repeat, and the starting utilization from run place-3; both say so. Coverage and mutant figures were read from this run's sign-off: lines 100%, branches 99.8%, mutants 90% (27 of 30 drawn) and control mutants 80% (16 of 20).

Releases 1.0 and 1.1 keep their records (runs/release-1.0.rst, runs/release-1.1.rst). The release table is runs/releases.csv and the README's Releases section; the tag v1.2 stands on commit 401af09 for convenience, and nothing depends on it.
