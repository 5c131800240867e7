Release 1.1
===========

Release 1.1 of inbound_tx is the build of run release-1.1: one ``make signoff RUN=release-1.1 RELEASE=1.1`` at the Makefile's default of 8 threads, in a fresh checkout of commit 76a5270 beside the locked limits, with the build folder linked to an empty folder, so that every stage ran from the committed files. The design is signed off. The RTL is that of commit 8cd7f8f and the flow that of run route-15 (commit 52d52d9); commit 76a5270 changed only the Makefile's default thread count (4 to 8, the count of every closure run), the release name in the manifest, and the paths that the clock report, the manifest and the read-back print.

Verdicts on that build
----------------------

.. code-block:: text

   make signoff (whole run, no --record)   SIGNOFF PASS inbound_tx: 30 passed; not applicable: frozen, rebuilt, levels, faults
                                           record: 18 of 18 items passed (compared with runs/signoff.csv of route-15)
                                           project checks: 10 passed, 0 failed
   signoff ... --release                   SIGNOFF PASS inbound_tx: 30 passed; not applicable: frozen, rebuilt, levels, faults (503 s)

make signoff took 6,897 s from the empty folder (synthesis 53 s, placement 239 s, tree 186 s, routing 1,891 s, the three ECO passes 787, 793 and 836 s, fill 72 s, GDS 12 s, views 230 s, clock report 55 s, hand-off 131 s and read-back 76 s, then sign-off 1,248 s and the project's checks). The lock check compared 3 of 3 items, the testbench among them. The sign-off output is in runs/reports/signoff_release11.txt and the --release output in runs/reports/release_release11.txt.

What --release noted, besides the notes of the whole run: the kit's extra rules were not run, since this is a release of over 10,000 cells; density was not checked; the SRAMs are black boxes in LVS and DRC, not checked inside; activity comes from a run without cell delays, so glitch power is left out; and the surviving mutants 4, 16, 18, 93, 94, 96 and 109 are listed, with 10 and 15 set aside by rule without proof (mutants 90% and control mutants 80%, above their bars).

Open rows: none. signoff/pending is empty, and no item failed.

Figures
-------

The figures are those of route-15 and route-16: setup +0.022435 ns (u_taps1 A_DOUT[25] to rdata[25], slow corner), hold +0.041098 ns (fast corner), power 22.36 mW of which the clock network 11.06 mW, IR drop 0.116% (1.39 mV), utilization 57.8%, 91,332 synthesized cells. The per-region clock report (runs/reports/clock_report_release11.txt, on sign-off's extraction) is line for line that of route-15 (runs/reports/clock_report_route15.txt) but for its header: clk_dac 2.255 to 2.656 ns, skew 0.400 ns slow and 0.243 ns fast; clk_adc skew 0.446 ns; clk_bb skew 0.164 ns; gated share 92.3%.

Hand-off
--------

make handoff ran within make signoff. The manifest (runs/reports/manifest_release11.txt) names release 1.1, run release-1.1, commit 76a5270224dcf3fd6dc97f8f4be556d1a6ed6571 and the final database's sha256 f52f7e5917ca891095978d76066af54c183c9d0bd3709068ee7ba50f6c5cf759.

.. code-block:: text

   sha256                                                                 bytes  file
   4d37285e156b5457d517a9a077457ab2338817ad0014db7761fccfce8097f0f0        7950  clock_report.txt
   d497174a8bbbe8b67685a3a857f50d08b072b7ed841909f58445407db3be8e5d    59467810  inbound_tx.gds
   6883bf32f50828a98ef4e275e80929d920fced6fbf72c6ca9bc4483c720b1ddf       32474  inbound_tx.lef
   c85b15841b4343c841591f98bd5c04a332401ec1e92635555069c111659ff79a     7987516  inbound_tx.v
   90d822a2c1fccd26c297d3f38de8fa2c8c3e8a4ff83e65127b42ec7bb27856e2      148514  inbound_tx_fast.lib
   46f9b311eddef2220ca1c3dc32e2595d733f0bddcb89b7baf33502d494d6669b    53021010  inbound_tx_fast.spef
   534ce34a56736d01c14820ebdfc5c270814600a072e4dcc4fb8d1f1413f5e838      219305  inbound_tx_func.sdc
   f8b8838fdf88b94174df1264acd63079edd77d12387051b381d9864d0711077a    62020867  inbound_tx_max.spef
   c611661199c9d6256c637089aac232b8cd2c8afd5f6917ebb154a959c5e3051b    61622586  inbound_tx_min.spef
   f479b4666e4f54a5ba9bc00e16eaf11e9beceaca9c064f5f99a36337e3dd8edb    61839093  inbound_tx_nom.spef
   78c04df9952c649a7ae64600a294391c560a6a39d4b9832ff729b4e5f7c9e667    53001949  inbound_tx_patterns.spef
   814a5e03f29ee3fed950c5ea7ea73df4075d245cb01ec3037f04e15acaa1ebe7      221074  inbound_tx_shift.sdc
   9458ab7a34094ebe06d3c6a26cbf46d73781549e8f86c6b1bbf44e9b1207c8f3      148521  inbound_tx_slow.lib
   c43ab867e1e1c6c03ef9c7ff9d309b5cdc2ef0cad802a58ce204b10d3a0375e8    52989402  inbound_tx_slow.spef
   9bf19b02fea7dfa1a1de900e26df3d42eb9d7245b693ce54a8656abc6ee2d3a8      148518  inbound_tx_typ.lib
   8d2c59949a7ff3d1464c71d6a7fd0faee006f921aeb182a00a30abb54ab2adff         524  scan_chains.txt

The read-back (runs/reports/readback_release11.txt) ended READBACK PASS with 19 items read: every file against its size and sha256 in the manifest; the LEF and the GDS in KLayout (outline 1289.76 x 2056.32 um, 198 signal pins, 484 GDS cells); each Liberty view in OpenSTA (198 pins, 321 arc sets); the netlist linked with the slow Liberty and the SRAM models (200 ports, 55,334 instances, 7 SRAMs); each of the six SPEF files annotated on the netlist with every driven net covered; both SDC files timed on the netlist with the patterns SPEF (func: worst setup +0.061 ns, worst hold +0.167 ns; shift: +5.556 and +0.167 ns; no unconstrained endpoint besides the supplies); and the ports of the LEF and of each Liberty view against the netlist's. What it did not read: scan_chains.txt and clock_report.txt are checked for presence and checksum only, the GDS is not checked for DRC or LVS there (sign-off's drc and lvs ran on the same build's GDS), and the read-back's timing uses the slow Liberty and the patterns extraction only, not sign-off's corners.

The README
----------

The README's design paragraph, picture and targets table give this run. Each row of its targets table was compared with the release run's sign-off figures (build/signoff/inbound_tx/report.json: setup_slack_ns 0.022435, hold_slack_func_fast 0.041103 and hold_slack_ns 0.041098, hold slow 0.199492, power_mw 22.362, ir_drop_pct 0.116, utilisation_pct 57.79, synth_cells 91,332, die_area_um2 2,652,159, bench_adapt_cycles 1,540, bench_burst_gap_cycles 0, router_violations 0, drc_violations 0), with its clock report (insertion, skew, gated share, SRAM clock pins) and with the project's checks of the same run (scan shift through 8 chains, latency 10 cycles, floorplan and gated share). The capture-latency row comes from scripts/capture_phase.sh at the RTL of commit 8cd7f8f, which this run did not repeat, and the starting utilization from run place-3; both say so. The coverage and mutant figures were read from this run's sign-off: lines 100%, branches 99.8%, mutants 90% (27 of 30 drawn) and control mutants 80% (16 of 20).

Release 1.0's record (runs/release-1.0.rst) stays as it is. The release table is runs/releases.csv and the README's Releases section; the tag v1.1 stands on commit 76a5270 for convenience, and nothing depends on it.
