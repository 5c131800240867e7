Runs
====

This folder keeps the runs of inbound_tx and of its derivative inbound_tx_pd3, from the first synthesis to release 2.2 and the relayout from RTL after it: a table of every run, the table of releases, the sign-off figures that make compares, a record of each run that decided something, failed runs included, and the tool output that those records quote.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Content
   * - runs.csv
     - One row for each run and level: commit, stage reached, PD_TAPS, clk_dac WNS and TNS, hold WNS, global-route overflow, DRC count, cells, standard-cell area and a note. Some runs, such as place-1, eco-1 and route-2, have no record of their own and stand here alone.
   * - releases.csv
     - One row for each release and level: commit, run, the verdicts of make signoff and of ``signoff run --release``, the rows left open in signoff/pending, and the release record. The README's Releases section and the section Releases below give the same table.
   * - signoff.csv
     - The figures that make signoff compares with its own (name, figure, value), written by ``make signoff SIGNOFF_ARGS=--record``. They are the figures that tx-route-3's sign-off recorded for inbound_tx and release-2.1-pd3's at commit b9f10fa for inbound_tx_pd3, both compared by release 2.1 (release 2.0's were tx-route-1's and pd3-route-2's, release 1.2's route-20's, release 1.1's route-15's). inbound_tx's rows are now those of run relayout-7, written by its make signoff with --record at commit bdb70aa, which ended SIGNOFF PASS (runs/relayout-7.rst). inbound_tx_pd3's rows are those of run relayout-5-pd3, written by its sign-off with --record, which ended SIGNOFF PASS.
   * - NAME.rst
     - The record of one run or trial, listed under Records. A record gives what was run, the tool's own lines, the diagnosis, the fix that followed, the figures before and after, and what failed or went unchecked. A release record (release-1.0.rst to release-2.2.rst) gives the build, the verdicts, the figures against earlier releases, the hand-off and the known weaknesses of that release.
   * - reports/
     - Tool output copied from the builds, named by report and run, for example signoff_route15.txt (the sign-off lines of run route-15) or clock_report_release21_pd3.txt (the clock report of run release-2.1-pd3). The kinds are listed under Reports.

Reports
-------

Each report in reports/ is named by its kind and its run (release21 for run release-2.1, pd3_route5 for run pd3-route-5). A report holds the tool's lines as printed, or an excerpt whose first line says what was left out.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Kind
     - Content and source
   * - make_signoff, signoff, release
     - The lines of make signoff with the project's checks, of the whole sign-off run, and of ``signoff run --release``
   * - manifest, readback
     - The hand-off's manifest and its read-back in KLayout and OpenSTA (scripts/handoff_read.sh)
   * - clock_report
     - The per-region clock report at the slow and fast corners (scripts/clock_report.tcl)
   * - clock_power, clock_duty
     - The clock network's power estimate and the workload's share per region (scripts/clock_power.tcl)
   * - eco, eco_passes
     - The report of each routed ECO pass (flow/eco.tcl), and its three readings judged by scripts/eco_passes.py
   * - named_paths, worst_paths
     - Named paths at the slow corner (scripts/path_report.tcl), and the worst paths copied from sign-off's timing reports
   * - place_report, unit_bands, adc_bands, msb_offset
     - Placement figures round u_taps1 and the ADC FIFO, registers by band, the clk_adc taps, and the MSB toggle's offset (the scripts of the same names)
   * - synth_stat, flops
     - Yosys statistics and clock-gated flops by region (scripts/flop_report.tcl)
   * - floorplan, check_floorplan, timing, route
     - The floorplan stage's report, the floorplan check, the flow's timing by mode and corner, and the global route's overflow
   * - calib1, calib2
     - The clock and signal wire models against extraction (runs calib-1 and calib-2)
   * - build_reuse
     - The stage log lines of run build-reuse

Records
-------

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Record
     - Runs
     - Subject
   * - synth-1.rst
     - synth-1
     - First synthesis at PD_TAPS 2, 3 and 4, and the choice of PD_TAPS 2
   * - place-2.rst
     - place-2
     - Placement at PD_TAPS 2 to a global-route estimate
   * - route-1.rst
     - route-1
     - First routed design, through GDS and the views
   * - calib-1.rst
     - calib-1
     - Clock wire model against extraction
   * - calib-2.rst
     - calib-2
     - Signal wire model against extraction
   * - route-3.rst
     - route-3
     - Clock taps round the SRAMs and repair on the global routes
   * - handoff-route3.rst
     - route-3
     - Hand-off views of route-3's rebuild
   * - eco-3.rst
     - eco-3
     - The routed ECO in the chain to GDS
   * - route-4a.rst
     - route-4a
     - Placement with the strip south of u_taps1 blocked
   * - route-4b.rst
     - route-4b to route-4d
     - Interpolator registers held north of that strip
   * - route-4.rst
     - route-4
     - Closure run with the RTL of the capture-phase change, the build of release 1.0
   * - route-5.rst
     - route-5
     - Second ECO pass
   * - handoff-route5.rst
     - route-5
     - Hand-off stopped at its read-back on unescaped cell names
   * - route-6a.rst
     - trials ahead of route-6
     - Pockets, port buffers, clock cells, the clk_adc FIFO and the ECO
   * - route-6.rst
     - route-6
     - Pockets blocked, ports buffered and clock cells settled, with setup and hold met
   * - route-7.rst
     - route-7
     - clk_adc in bands, the ECO's clock repairs, and a clock-cell search that failed the interpolator
   * - route-9.rst
     - route-9
     - clk_adc met, the interpolator's clock broken by the ECO
   * - route-13.rst
     - route-10 to route-13
     - The tree's buffers at their loads, and an ECO that leaves clock nets alone
   * - route-14.rst
     - route-14
     - Every check but one picosecond of setup
   * - route-15.rst
     - route-15
     - First SIGNOFF PASS, the flow of release 1.1
   * - route-16.rst
     - route-16
     - SIGNOFF PASS from an empty build folder
   * - build-reuse.rst
     - build-reuse
     - Stages reused by the content of their inputs (scripts/stage.sh)
   * - release-1.0.rst
     - route-4
     - Release 1.0, not signed off
   * - release-1.1.rst
     - release-1.1
     - Release 1.1
   * - clock-power-1.rst
     - clock-power-1
     - Trial trees A to F for clock power
   * - route-17.rst
     - route-17
     - The low-power tree, stopped in the last ECO pass
   * - route-18.rst
     - route-18
     - The low-power tree at sign-off, not signed off
   * - route-19.rst
     - route-19
     - The low-power tree, SIGNOFF PASS with a clock report miss
   * - route-20.rst
     - route-20
     - The low-power tree signed off, figures recorded
   * - release-1.2.rst
     - release-1.2
     - Release 1.2
   * - pd3-synth-1.rst
     - pd3-synth-1
     - inbound_tx_pd3, first synthesis at PD_TAPS 3
   * - pd3-place-1.rst
     - pd3-place-1
     - inbound_tx_pd3, floorplan and first placement
   * - keep-1.rst
     - keep-1
     - inbound_tx beside the derivative's configuration
   * - pd3-route-1.rst
     - pd3-route-1
     - inbound_tx_pd3, first full pass
   * - place-4.rst
     - place-4
     - Placement with the carry-save tap multipliers, and placement guides tried
   * - tx-route-1.rst
     - tx-route-1
     - inbound_tx with the carry-save tap multipliers, figures recorded
   * - pd3-route-2.rst
     - pd3-route-2
     - inbound_tx_pd3, second full pass and first SIGNOFF PASS
   * - release-2.0.rst
     - release-2.0, release-2.0-pd3
     - Release 2.0 of both levels
   * - place-5.rst
     - place-5
     - Placement of the ADC FIFO, capture channel and anchor
   * - tx-route-2.rst
     - tx-route-2
     - inbound_tx with the ADC FIFO anchor
   * - pd3-route-3.rst
     - pd3-route-3
     - inbound_tx_pd3 with the ADC FIFO anchor
   * - place-6.rst
     - place-6
     - Gaps without pins closed, interpolator channel widened
   * - eco-4.rst
     - eco-4
     - Weak drivers read on the routed extraction
   * - tx-route-3.rst
     - tx-route-3
     - inbound_tx with the pinless gaps closed
   * - pd3-route-4.rst
     - pd3-route-4
     - inbound_tx_pd3 with the pinless gaps closed
   * - place-7.rst
     - place-7
     - inbound_tx_pd3's capture channel raised
   * - pd3-route-5.rst
     - pd3-route-5
     - inbound_tx_pd3 with the capture channel raised
   * - release-2.1.rst
     - release-2.1, release-2.1-pd3
     - Release 2.1 of both levels
   * - eco-iq-swap.rst
     - eco-iq-swap-1 to eco-iq-swap-4
     - ECO iq_swap on release 2.1's databases: the faults found and fixed
   * - eco-iq-swap-record.rst
     - eco-iq-swap-record, eco-iq-swap-record-pd3
     - ECO iq_swap recorded at both levels, against release 2.1
   * - release-2.2.rst
     - release-2.2, release-2.2-pd3
     - Release 2.2 of both levels: release 2.1 and the ECO iq_swap from empty folders

Records by subject
------------------

.. list-table::
   :header-rows: 1

   * - relayout-2.rst
     - relayout-1, relayout-1-pd3 to relayout-4-pd3, relayout-2
     - Five faults at the ports mended with a test each, IQ_SWAP in the RTL, both levels laid out again: routing across a macro column at inbound_tx_pd3, inbound_tx's sign-off missed on one net's slew
   * - relayout-3.rst
     - relayout-3, relayout-5-pd3
     - The flow's mends for test_mode's slew, the split magnitude registers and the nets that a macro cuts off in routing and in the ECO; both levels laid out again, inbound_tx_pd3 signed off as a run
   * - relayout-4.rst
     - relayout-4, relayout-6-pd3, a trial of the magnitude cone held at placement
     - servo's time_sync mend, SRAM outputs and late clk_dac branches in the ECO; inbound_tx signed off as a run, inbound_tx_pd3 stopped in its ECO on the magnitude path
   * - relayout-7.rst
     - relayout-7, relayout-7-pd3, relayout-8-pd3, a trial of late-capture pads in the ECO
     - servo's mend for time_sync held high, a margin on the magnitude registers in the repair on the global routes at inbound_tx_pd3; inbound_tx signed off as a run, inbound_tx_pd3 missing setup on the magnitude path and clock limits at a moved read register
   * - Class
     - Record
   * - C1, estimate against extraction
     - runs/calib-2.rst
   * - C2, setup round the SRAMs
     - runs/route-4a.rst, runs/route-4b.rst, runs/route-4.rst, runs/route-5.rst, runs/route-6a.rst, runs/route-6.rst, runs/route-14.rst, runs/route-15.rst
   * - C3, electrical
     - runs/route-4.rst, runs/eco-3.rst, runs/route-6.rst, runs/route-7.rst, runs/route-9.rst, runs/route-13.rst, runs/route-14.rst, runs/route-15.rst
   * - C4, clocks
     - runs/route-6.rst, runs/route-7.rst, runs/route-9.rst, runs/route-13.rst, runs/route-14.rst, runs/route-15.rst, runs/reports/clock_report_route6.txt, _route7, _route9, _route13, _route14 and _route15.txt
   * - C5, hold
     - runs/route-4.rst
   * - C6, the routed ECO
     - runs/eco-3.rst
   * - C7, build reuse
     - runs/build-reuse.rst
   * - Case 6, capture latency at every phase
     - doc/design_review.rst (R2-6, P-1 to P-8)
   * - Release 1.0 and its hand-off
     - runs/release-1.0.rst, runs/reports/readback_route4.txt; the stopped hand-off of route-5 in runs/handoff-route5.rst
   * - Clock power after release 1.1
     - runs/clock-power-1.rst, runs/route-17.rst, runs/route-18.rst, runs/route-19.rst, runs/route-20.rst, runs/reports/clock_power_route20.txt, signoff_route20.txt, clock_report_route20.txt, runs/reports/clock_power_trials.txt, clock_power_route18.txt, clock_power_route19.txt, clock_duty_release11.txt, signoff_route18.txt, signoff_route19.txt, clock_report_route18.txt, clock_report_route19.txt
   * - Release 1.1 and its hand-off
     - runs/release-1.1.rst, runs/reports/manifest_release11.txt, runs/reports/readback_release11.txt, runs/reports/signoff_release11.txt, runs/reports/release_release11.txt, runs/reports/clock_report_release11.txt
   * - Release 1.2 and its hand-off
     - runs/release-1.2.rst, runs/reports/manifest_release12.txt, runs/reports/readback_release12.txt, runs/reports/signoff_release12.txt, runs/reports/release_release12.txt, runs/reports/clock_report_release12.txt
   * - inbound_tx_pd3, first full pass
     - runs/pd3-synth-1.rst, runs/pd3-place-1.rst, runs/pd3-route-1.rst, runs/keep-1.rst; ``runs/reports/*_pd3_synth1.txt``, ``*_pd3_place1.txt``, ``*_pd3_route1.txt``, make_signoff_keep1.txt; doc/figures/pd3_floorplan.png, pd3_place.png, pd3_route.png
   * - Carry-save multipliers, closure of both levels
     - runs/place-4.rst, runs/tx-route-1.rst, runs/pd3-route-2.rst; ``runs/reports/*_tx_route1*.txt``, ``*_pd3_route2*.txt``
   * - Release 2.0 of both levels and their hand-offs
     - runs/release-2.0.rst; ``runs/reports/make_signoff_release20*.txt``, ``release_release20*.txt``, ``manifest_release20*.txt``, ``readback_release20*.txt``, ``clock_report_release20*.txt``, ``named_paths_release20*_signoff.txt``; doc/figures/route.png, place.png, pd3_place.png, pd3_route.png
   * - ADC FIFO placement after release 2.0
     - runs/place-5.rst, runs/tx-route-2.rst, runs/pd3-route-3.rst; ``runs/reports/*_tx_route2.txt``, ``*_pd3_route3.txt``
   * - Pinless gaps closed and the judged ECO
     - runs/place-6.rst, runs/eco-4.rst, runs/tx-route-3.rst, runs/pd3-route-4.rst; ``runs/reports/*place6*.txt``, eco_eco4.txt, ``*_tx_route3*.txt``, ``*_pd3_route4*.txt``, ``msb_offset_*.txt``, ``place_report_*.txt``
   * - The derivative's capture channel raised, the routed slew step
     - runs/place-7.rst, runs/pd3-route-5.rst; ``runs/reports/*_pd3_place7_*.txt``, ``*_pd3_route5*.txt``
   * - Release 2.1 of both levels and their hand-offs
     - runs/release-2.1.rst; ``runs/reports/make_signoff_release21*.txt``, ``release_release21*.txt``, ``manifest_release21*.txt``, ``readback_release21*.txt``, ``clock_report_release21*.txt``, ``eco_passes_release21*.txt``, ``msb_offset_release21*.txt``, ``named_paths_release21*_signoff.txt``; doc/figures/route.png, place.png, pd3_place.png, pd3_route.png
   * - Release 2.2 of both levels, the ECO iq_swap, and their hand-offs
     - runs/release-2.2.rst, runs/eco-iq-swap-record.rst; ``runs/reports/make_signoff_release22*.txt``, ``release_release22*.txt``, ``manifest_release22*.txt``, ``readback_release22*.txt``, ``clock_report_release22*.txt``, ``iq_swap_release22*.txt``, ``named_paths_release22*.txt``, ``worst_paths_release22*.txt``, ``scan_chains_release22*.txt``; doc/figures/route.png, place.png, pd3_place.png, pd3_route.png
   * - Relayout from RTL after release 2.2
     - runs/relayout-2.rst, runs/relayout-3.rst, runs/relayout-4.rst, runs/relayout-7.rst; ``runs/reports/*relayout2*.txt``, ``*relayout3*.txt``, ``*relayout4.txt``, ``*relayout5_pd3*.txt``, ``route_relayout4_pd3.txt``, ``eco_relayout4_pd3.txt``, ``route_congestion_relayout1_pd3.txt``, ``*relayout7.txt``, ``*relayout7_pd3.txt``, ``*relayout8_pd3.txt``; doc/figures/route.png (run relayout-7), place.png (run relayout-4)

runs/runs.csv holds every run; runs/reports/worst_paths_route15.txt the worst paths of route-15 (worst_paths_route14.txt and worst_paths_route4.txt those of earlier runs); runs/signoff.csv the figures that tx-route-3's sign-off recorded for inbound_tx and release-2.1-pd3's at commit b9f10fa for inbound_tx_pd3, both compared by release 2.1 (release 2.0's were tx-route-1's and pd3-route-2's, release 1.2's route-20's, release 1.1's route-15's).

Releases
--------

A fresh clone holds the main branch alone, so a release is found by its commit, not by a tag (tags v1.0, v1.1 and v1.2 exist where the repository was made, and nothing depends on them; releases 2.0 and 2.1 have no tag). runs/releases.csv holds the same table.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - make signoff
     - signoff --release
     - Open rows
     - Record
   * - 1.0
     - 903a0ad
     - route-4
     - SIGNOFF OPEN (slack, clocks, electrical)
     - SIGNOFF FAIL (slack, clocks, electrical)
     - 4
     - runs/release-1.0.rst
   * - 1.1
     - 76a5270
     - release-1.1
     - SIGNOFF PASS, record compared
     - SIGNOFF PASS
     - 0
     - runs/release-1.1.rst
   * - 1.2
     - 401af09
     - release-1.2
     - SIGNOFF PASS, record compared
     - SIGNOFF PASS
     - 0
     - runs/release-1.2.rst
   * - 2.0, inbound_tx
     - 8c6be0e
     - release-2.0
     - SIGNOFF PASS, record compared
     - SIGNOFF PASS
     - 1 project row (clock_report)
     - runs/release-2.0.rst
   * - 2.0, inbound_tx_pd3
     - 8c6be0e
     - release-2.0-pd3
     - SIGNOFF PASS, record compared
     - SIGNOFF PASS
     - 1 project row (clock_report_pd3)
     - runs/release-2.0.rst
   * - 2.1, inbound_tx
     - 547b22d
     - release-2.1
     - SIGNOFF PASS, record compared
     - SIGNOFF PASS
     - 0
     - runs/release-2.1.rst
   * - 2.1, inbound_tx_pd3
     - 547b22d
     - release-2.1-pd3
     - SIGNOFF PASS, record compared
     - SIGNOFF PASS
     - 0
     - runs/release-2.1.rst
   * - 2.2, inbound_tx
     - 2ffed6f
     - release-2.2
     - SIGNOFF PASS, record compared (release 2.1, then the ECO iq_swap)
     - SIGNOFF PASS (signoff/inbound_tx_iq_swap.toml)
     - 1 project row (iq_swap_mutant_count)
     - runs/release-2.2.rst
   * - 2.2, inbound_tx_pd3
     - 2ffed6f
     - release-2.2-pd3
     - SIGNOFF PASS, record compared (release 2.1, then the ECO iq_swap)
     - SIGNOFF PASS (signoff/inbound_tx_pd3_iq_swap.toml)
     - the same row, which concerns inbound_tx
     - runs/release-2.2.rst

To rebuild release 2.2: check out commit 2ffed6f beside the locked limits of its time (those of today), link build/ to an empty folder, and type ``make signoff RUN=release-2.2 RELEASE=2.1`` and then ``make iq_swap_signoff RUN=release-2.2 RELEASE=2.2`` for inbound_tx, or ``make signoff_pd3`` and ``make iq_swap_signoff_pd3`` with RUN=release-2.2-pd3 for inbound_tx_pd3, then ``signoff run signoff/inbound_tx_iq_swap.toml --release --out build/signoff/release_iq_swap`` or the same with signoff/inbound_tx_pd3_iq_swap.toml. At 8 threads, side by side on 15 cores, inbound_tx took 6,229 s to release 2.1's sign-off and 2,691 s more for the ECO, and inbound_tx_pd3 7,004 and 3,004 s (runs/release-2.2.rst). To rebuild release 2.1: check out commit 547b22d beside the locked limits of its time (those of today), link build/ to an empty folder, and type ``make signoff RUN=release-2.1 RELEASE=2.1`` for inbound_tx and ``make signoff_pd3 RUN=release-2.1-pd3 RELEASE=2.1`` for inbound_tx_pd3, then ``signoff run signoff/inbound_tx.toml --release --out build/signoff/release`` and the same with signoff/inbound_tx_pd3.toml. The release itself reached that state through commits 09e5c29 and b9f10fa, with stages reused by content (runs/release-2.1.rst); its stages to the hand-off took 5,172 s at inbound_tx and 5,575 s at inbound_tx_pd3 (those to the routes' extraction at 09e5c29, the rest at b9f10fa), and make's sign-off with the project's checks 1,406 and 1,700 s, side by side on 15 cores. To rebuild release 2.0: check out commit 8c6be0e beside the locked limits of its time (those of today), link build/ to an empty folder, and type ``make signoff RUN=release-2.0 RELEASE=2.0`` for inbound_tx (7,311 s on 15 cores, beside the derivative's run) and ``make signoff_pd3 RUN=release-2.0-pd3 RELEASE=2.0`` for inbound_tx_pd3 (10,067 s), then ``signoff run signoff/inbound_tx.toml --release --out build/signoff/release`` and the same with signoff/inbound_tx_pd3.toml. To rebuild release 1.2: check out commit 401af09 and type ``make signoff RUN=release-1.2 RELEASE=1.2`` (6,670 s from an empty build folder on 15 cores). Release 1.1 is rebuilt the same way from commit 76a5270 with RUN=release-1.1 RELEASE=1.1 (6,897 s). A release rebuilds from its own commit beside the locked limits of its time: those of releases 1.1 and 1.2 did not yet hold the derivative's limits file (signoff/inbound_tx_pd3.limits.toml), and beside today's lock ``signoff lock`` in a checkout of 401af09 ends LOCK FAIL on that one file ("1 of 8 locked files are missing or changed: signoff/inbound_tx_pd3.limits.toml"; run here on 2026-12-24). Rebuild a release beside the lock of its commit's time.

``make signoff`` of run release-1.2 took 6,670 s with 8 threads from an empty build folder; of route-20, from its tree on, 7,081 s; of release-1.1, 6,897 s from an empty build folder; of route-16, 7,149 s with 8 threads from an empty build folder; of route-15, with its tree and routes reused, 4,745 s; of route-14, 4,046 s; of route-13, from its tree on, 5,260 s; of route-4, from an empty build, 4,716 s.

Relayout after release 2.2
--------------------------

Five faults at the ports of release 2.2 are mended in the RTL, each with a test in tests/survivor_tb.sv that failed before its mend, and IQ_SWAP is synthesized from the RTL. Both levels were laid out again from synthesis at 8 threads. inbound_tx's run relayout-2 (commit c4692aa) ended make signoff with SIGNOFF FAIL: 13 loads of the test_mode net miss the slow corner's slew limit by up to 0.168 ns, and the stream port's new reset clear was unlisted as a crossing, which the configuration now lists. Every other check, setup and hold included, and all 12 project checks passed. inbound_tx_pd3's routing stopped on nets across a macro column until flow/route.tcl moved their buffers (runs relayout-1-pd3 to relayout-4-pd3), and its first ECO pass then stopped on congestion in its incremental global route. Release 2.2 stays the signed-off hand-off of both levels. runs/relayout-2.rst gives the tests, the runs and what stays open.

The flow then mended the test_mode net's slew, held u_pd's magnitude registers in one block west of u_taps1, and put buffers round a macro's end where a macro cuts a net off in routing and in the ECO. Both levels were laid out again at commit 5eeba4b, at 7 threads side by side. inbound_tx_pd3's run relayout-5-pd3 ended make signoff_pd3 with SIGNOFF PASS and 14 of 14 project checks. inbound_tx's run relayout-3 ended SIGNOFF FAIL on one LVS short that was not located and one SRAM output pin at 65.32 fF against 64 fF, and its clock report misses the clk_dac insertion ceiling (2.726 ns). No release is cut. runs/relayout-3.rst gives the runs.

servo then gained a sixth mend, for a train of time_sync pulses, and the ECO a buffer for SRAM outputs near their capacitance limit and the removal of a pad ahead of a late clk_dac branch. Both levels were laid out again at commit 69efb91, at 7 threads side by side. inbound_tx's run relayout-4 ended make signoff with SIGNOFF FAIL only on two signoff/pending rows with nothing failing under them, and signoff run --record with those rows removed ended SIGNOFF PASS. inbound_tx_pd3's run relayout-6-pd3 read -0.784 ns on the magnitude path after routing, its first ECO pass was handed back, and the run was stopped. No release is cut, and runs/relayout-4.rst gives both runs and a placement trial for the derivative's magnitude path.

servo then gained a seventh mend, for time_sync held high, and the repair on the global routes a margin of 1 ns on the derivative's magnitude registers. Both levels were laid out again from the RTL of commit 590a858, at 7 threads side by side. inbound_tx's run relayout-7 ended make signoff with SIGNOFF PASS and 12 of 12 project checks, and signoff run --release with SIGNOFF PASS. inbound_tx_pd3's run relayout-8-pd3 ended SIGNOFF FAIL: setup misses by 0.696 ns on the magnitude path, which the margin did not change (relayout-7-pd3, without it, read -0.667 ns after routing), and the last ECO pass's move of a read register broke the clock-pin slew and clk_dac insertion limits. No release is cut, and runs/relayout-7.rst gives the runs.

Release 2.2
-----------

Release 2.2 adds the ECO iq_swap (CTRL bit 4, IQ_SWAP) to release 2.1 at both levels. Runs release-2.2 and release-2.2-pd3 built release 2.1 from empty folders at commit 2ffed6f and 8 threads, signed it off against its record, made the ECO on its final database and signed that off against the ECO's record, then ran ``--release`` on the ECO's configuration. Every step ended SIGNOFF PASS, with 15 of 15 and 16 of 16 project checks on the ECO databases. The edit and every figure equal those of runs eco-iq-swap-record and eco-iq-swap-record-pd3. runs/release-2.2.rst gives the verdicts, the figures against release 2.1, the worst ten endpoints of each level and the open row.

Release 2.1
-----------

Release 2.1 is signed off at both levels, and every one of the project's checks passes at each, the per-region clock reports included. Nothing stands open in signoff/pending. Both levels come from commit 547b22d, at 8 threads (the Makefile's default; every figure of the release needs it, since another count reruns the stages and may route differently):

- inbound_tx, run release-2.1: ``make signoff RUN=release-2.1 RELEASE=2.1``;
- inbound_tx_pd3, run release-2.1-pd3: ``make signoff_pd3 RUN=release-2.1-pd3 RELEASE=2.1``.

Each level was built in a fresh checkout with an empty build folder, from commit 09e5c29. The derivative's finish stage found a net left without a wire by the ECO's last pass, so both checkouts moved to the fix (b9f10fa) and ran again from the ECO. They then moved to 547b22d, which adds the derivative's recorded figures, and ran sign-off again with the records compared. Each move reused the stages whose inputs were unchanged by content. runs/release-2.1.rst gives the whole sequence.

.. list-table::
   :header-rows: 1

   * - Level
     - make signoff
     - signoff --release
     - Setup / hold
     - clk_adc skew, slow / fast
     - Power / clock
     - Die
     - Project checks
   * - inbound_tx
     - **SIGNOFF PASS**, 30 passed, record compared 18 of 18 (tx-route-3's figures)
     - **SIGNOFF PASS**, 30 passed
     - +0.015 ns (recovery; clk_dac data paths +0.130 ns) / +0.065 ns
     - 0.184 / 0.097 ns
     - 17.47 / 6.41 mW
     - 2,631,591 um2
     - 13 of 13
   * - inbound_tx_pd3
     - **SIGNOFF PASS**, 30 passed, record compared 18 of 18 (recorded at b9f10fa)
     - **SIGNOFF PASS**, 30 passed
     - +0.088 ns (MSB path under its 1.0 ns bound; clk_dac data paths +0.293 ns) / +0.054 ns
     - 0.183 / 0.094 ns
     - 18.06 / 6.32 mW
     - 3,046,450 um2
     - 14 of 14

Both hand-offs were collected and read back (READBACK PASS, 19 items each). runs/release-2.1.rst gives the verdicts, the figures against releases 2.0 and 1.2, the worst ten endpoints of each level and what went unchecked. The figures in the README are release 2.1's unless a row names another run. inbound_tx's equal those of run tx-route-3 line for line.

Against release 2.0, release 2.1 keeps the RTL and constraints and changes the floorplan, the tree stage and the ECO:

- **Floorplan** (runs place-5, place-6 and place-7). The capture channel holds the ADC and DAC ports' logic over the capture macros' width, and u_adc_port's 195 FIFO registers are held in it through global placement. The east column's two gaps with no pin on either facing edge close to the macros' keep-outs. The interpolator channel takes at most 150 um of spare height, and any further spare raises the capture channel, which moves u_capture.u_ref and u_taps1 at inbound_tx_pd3 only.
- **Tree stage.** The MSB synchronizers' first stages move to the MSB flop before the tree is built, and scripts/msb_offset.tcl checks the copy selection's two-sixteenth margin on the routed design: 2.40 sixteenths at inbound_tx and 2.25 at inbound_tx_pd3, against release 2.0's 1.95 at inbound_tx.
- **ECO** (runs eco-4, tx-route-3, pd3-route-5). Each pass finds the weak drivers of its failing paths and the pins over the slew limit on the routed extraction before it repairs, in every pass. It adds no buf_1, pads an early SRAM clock pin as often as it needs, and moves an SRAM read register that stands far from its pin back to it. Each pass is timed on its own routes, the reset group included, and hands them on only when they leave no larger setup miss than at its start and add no hold miss. A last pass that changes nothing routes again if a net has lost its wire. scripts/eco_passes.py checks the three readings of each pass.

The clk_adc targets close at both levels: skew 0.184 and 0.183 ns at the slow corner, against 0.681 and 0.617 ns in release 2.0 (at most 0.50 ns).

Known weaknesses (runs/release-2.1.rst):

- inbound_tx's least margin is the clk_dac reset's recovery into the tap product registers (+0.015 ns), through a chain of thirteen buf_1 that placement's repair built.
- inbound_tx's clock power is 6.41 mW, against release 2.0's 6.30 and release 1.2's 5.98 mW, from more balance pads in the tree and 50 clock pads in the first ECO pass (runs/tx-route-3.rst).
- inbound_tx_pd3's worst setup (+0.088 ns, the MSB path) is below release 2.0's +0.137 ns.
- The tap sum stands far from the DAC pins at inbound_tx_pd3, and the tap multipliers are not all in front of their own gain SRAMs (runs/place-4.rst).
- pd's error_step register is redundant.
- Each ECO pass reads the capacitance limit after repair_design, on its estimate.

Targets of inbound_tx
~~~~~~~~~~~~~~~~~~~~~

inbound_tx's figures in release 2.1 (run release-2.1, commit 547b22d, equal to tx-route-3's). runs/release-2.1.rst gives releases 2.0's and 1.2's beside them and the derivative's.

Outline: die 1284.48 x 2048.76 um (2.632 mm2), core 1264.32 x 2026.08 um.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run, commit
   * - Setup, slow corner with 5% OCV, functional mode
     - slack >= 0
     - +0.015 ns, sign-off, recovery of the clk_dac reset (u_rst_dac.stage2 to u_pd.tap[1].u_tap.prod_q_high[2]); +0.089 ns on the MSB path under its 1.0 ns bound; +0.130 ns on clk_dac data paths (u_interp.x_q[3] to u_pd.mag_max[3])
     - release-2.1, 547b22d
   * - Hold, slow and fast corners
     - slack >= 0
     - +0.065 ns fast (u_reg_port.en_reg to u_reg_port.answer_rdata[2]), +0.220 ns slow, sign-off
     - release-2.1, 547b22d
   * - clk_dac insertion, SRAM clock pins included
     - 2.2 to 2.7 ns at the slow corner
     - 2.260 to 2.561 ns
     - release-2.1, 547b22d
   * - clk_dac skew, gated and ungated together
     - 0.6 ns, slow and fast
     - 0.301 / 0.186 ns
     - release-2.1, 547b22d
   * - clk_adc skew / insertion
     - 0.5 ns / 2.7 ns
     - 0.184 ns (0.097 ns fast) / 0.721 ns
     - release-2.1, 547b22d
   * - clk_bb skew / insertion
     - 0.5 ns / 2.7 ns
     - 0.123 / 0.702 ns
     - release-2.1, 547b22d
   * - clk_dac flops behind clock gates
     - >= 90%
     - 92.4% (3,979 of 4,306) on the final database
     - release-2.1, 547b22d
   * - Clock network power at sign-off's workload
     - a quarter under release 1.1's 11.06 mW: at most 8.30 mW
     - 6.41 mW (clock_power_mw) of 17.47 mW
     - release-2.1, 547b22d
   * - Starting / final utilization
     - 53%
     - 52.9% / 56.0% without fill
     - release-2.1, 547b22d
   * - Static IR drop per rail
     - 2.5%
     - 0.126% (VSS; VDD 0.108%), sign-off's ir at 17.47 mW
     - release-2.1, 547b22d
   * - Interpolator output to DAC port
     - fixed, <= 11 cycles
     - 10 cycles (scripts/latency.sh)
     - release-2.1, 547b22d
   * - Capture latency
     - 16 (S + 2) - FB_PHASE at every re-centre
     - all 16 clk_adc phases, 144 re-centres, 64 passes (scripts/capture_phase.sh)
     - 8cd7f8f; and the test command's step capture_phase, which CI runs on each landing commit
   * - Adaptation pass
     - <= 2,048 cycles
     - 1,540 (bench figure adapt_cycles)
     - release-2.1, 547b22d
   * - Gaps inside a burst
     - 0
     - 0 (bench figure burst_gap_cycles)
     - release-2.1, 547b22d
   * - Routing
     - no violation, no antenna
     - sign-off's routing and antenna checks pass
     - release-2.1, 547b22d
   * - DRC, LVS
     - clean
     - both pass (sign-off's drc and lvs)
     - release-2.1, 547b22d
   * - Scan shift
     - every chain
     - 8 chains, 4,919 flops, shift through (scripts/scan_shift.py on the final database)
     - release-2.1, 547b22d
   * - Cells
     - about 32,000; ceiling 92,000
     - 91,504 synthesized (43,792 without buffers)
     - release-2.1, 547b22d
   * - Outline
     - die area at most 2,660,000 um2
     - 2,631,591 um2
     - release-2.1, 547b22d

The cell count is above the plan because IHP SG13G2 has no full-adder cell, so each tap's complex multiplier takes about 7,000 cells (runs/synth-1.rst). PD_TAPS 2 was chosen as nearest 32,000. Coverage of the bench's ten runs is 100% of lines and 99.8% of branches, and the bench catches 27 of 30 drawn mutants and 16 of 20 in control logic (sign-off's coverage and mutant checks; no exclusion).

A second bench of the same top, tests/survivor_tb.sv, is sign-off's extra bench at both levels: five short port-level runs (gain_tables, access_after_dac_reset, access_after_bb_reset, pass_at_burst_window, capture_after_adc_reset), about 1.2 s together. It catches the survivors 4, 96 and 109 and, at PD_TAPS 3, 97 (the tap decode of tap 2's table request). With it, sign-off's mutant check catches 28 of 30 and 18 of 20 at inbound_tx (tx-route-1) and 27 of 30 and 18 of 20 at inbound_tx_pd3 (pd3-route-2); the locked bench alone, which binds at a release, 27 of 30 and 16 of 20 at inbound_tx. These survive, and no short test at the ports reaches them: the release of the clk_adc reset one edge early (u_rst_adc.stage1 stuck at 1), which moves the FIFO's write and read sides together; the write pointer's restart after rst_adc_n alone (two mutants of '!dac_up_adc'), which the read side's re-centring absorbs, so that only the moment of re-lock moves, which the specification leaves open; u_msb_fall.q never reset (inbound_tx_pd3), which the feedback region's free-running clock during rst_dac_n makes equivalent; and adapt_update stuck at 1 in adapt's step enable, equivalent because pd's error_step register reaches the multipliers only in cycles without a tap step. That register and its multiplexer (32 flops) are therefore redundant, a weakness of the RTL that is listed among the known weaknesses above and left as it is.

inbound_tx_pd3
~~~~~~~~~~~~~~

inbound_tx_pd3 is the same block at PD_TAPS 3: three gain-table SRAMs whose complex products converge on one sum, eight SRAMs in all, with inbound_tx's RTL, ports, clocks, modes, constraints, bench and flow. Its configuration is signoff/inbound_tx_pd3.toml beside the locked signoff/inbound_tx_pd3.limits.toml, and its design description design_pd3.json, which gives the define INBOUND_TX_PD_TAPS=3 to the package's guarded override (default 2). ``make pd3`` builds it through placement into build/pd3, and ``make signoff_pd3`` through the whole sign-off and the project's checks, with its hand-off in build/pd3/handoff (any target takes LEVEL=inbound_tx_pd3). ``make signoff`` alone still builds and signs off inbound_tx in build/flow.

Its second full pass, run pd3-route-2 (commit f972ddb; runs/pd3-route-2.rst), was the first to end **SIGNOFF PASS**, and release 2.0 repeated it with the clk_adc targets open. Release 2.1 (run release-2.1-pd3, commit 547b22d) closes them: **SIGNOFF PASS** with the record compared and every project check passing. Its integration notes are the section inbound_tx_pd3 of doc/integration.rst, and the pictures doc/figures/pd3_place.png and pd3_route.png are from run release-2.1-pd3.

.. list-table::
   :header-rows: 1

   * - Item
     - inbound_tx_pd3 (release 2.1)
   * - Synthesis
     - 113,242 cells (sign-off's count; 54,388 without buffers), 8 SRAMs, 5,666 flops
   * - clk_dac flops behind gates
     - 93.5% (4,724 of 5,052) on the final database
   * - Outline from 53% starting utilization, 1.6 times as tall as wide
     - die 1,382.40 x 2,203.74 um (3,046,450 um2; goal 2,900,000 to 3,130,000 um2), utilization 56.2%
   * - Floorplan
     - interpolator channel 277.4 um, capture channel raised by 64.1 um (run place-7); u_taps1 at y = 1530.90 um, u_capture.u_ref at 1319.22 um
   * - Tap multipliers at sign-off
     - first stage +0.882 / +0.948 / +1.023 ns, second +1.294 / +2.014 / +1.510 ns
   * - Clock report
     - every target met: clk_dac 2.248 to 2.556 ns, skew 0.308 / 0.138 ns, SRAM pins 2.248 to 2.352 ns; clk_adc 0.533 to 0.715 ns, skew 0.183 / 0.094 ns; clk_bb skew 0.015 ns
   * - Sign-off
     - SIGNOFF PASS, figures recorded (b9f10fa) and compared (547b22d); setup +0.088 ns (MSB path), clk_dac data paths +0.293 ns (u_capture.u_fb's read data), hold +0.054 ns, recovery +0.840 ns
   * - Power / clock power / IR drop
     - 18.06 / 6.32 mW / 0.128% (VDD)
   * - MSB copy selection
     - 2.25 sixteenths from the sampling edge, first stages moved to the MSB flop by the tree stage
   * - Function
     - design, bench (every log reports PD_TAPS 3), coverage (100% of lines, 99.8% of branches), mutants (27 of 30, 18 of 20 in control logic with the extra bench), gate-level simulation; latency 10 cycles, four-state and scan shift through all eight chains pass
   * - Project checks
     - 14 of 14

The checks that show three taps (DR-14) are in its make target: scripts/check_taps.sh (eight SRAM instances and a gain SRAM for each tap in the synthesized netlist; PD_TAPS 3 in every bench log) and the floorplan check's gain macros for PD_TAPS 3. Each fails on inbound_tx's two-tap build in the test command (steps taps_bad and floorplan_taps_bad).

Runs after release 2.0
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Sign-off
     - Setup / hold
     - clk_adc skew, slow
     - Power / clock
   * - tx-route-3, inbound_tx
     - 2c31f1c
     - **SIGNOFF PASS**, figures recorded; project checks 13 of 13
     - +0.015 (recovery) / +0.065 ns
     - 0.184 ns
     - 17.47 / 6.41 mW
   * - pd3-route-4, inbound_tx_pd3
     - 2c31f1c
     - SIGNOFF FAIL on electrical (9 slew, 10 capacitance pins); project checks 12 of 14
     - +0.014 / +0.045 ns
     - 0.202 ns
     - 18.08 / 6.25 mW
   * - pd3-route-5, inbound_tx_pd3
     - aad266a
     - SIGNOFF FAIL on one slew pin (u_capture.u_fb A_DIN[16], 0.884 ns); project checks 13 of 14
     - +0.089 / +0.061 ns
     - 0.182 ns
     - 18.06 / 6.32 mW
   * - release-2.1-pd3 at b9f10fa
     - b9f10fa
     - **SIGNOFF PASS**, figures recorded; project checks 14 of 14
     - +0.088 / +0.054 ns
     - 0.183 ns
     - 18.06 / 6.32 mW

runs/tx-route-3.rst, runs/pd3-route-4.rst and runs/pd3-route-5.rst give the causes that each later commit fixed.

Clock power
-----------

Release 1.1's clock network took 11.06 of its 22.36 mW at sign-off's workload, with 1,057 sg13g2_buf_16 in its tree and up to eight levels of them below each gate (runs/clock-power-1.rst, trial A). The tree stage now builds each clk_dac branch as a tree of at most eight loads a buffer, each buffer sized for its load and wire by the Liberty's edge, puts the common insertion in a chain of small buffers at the clk_dac pin ahead of the trunk, and pads a branch ahead of its gate only where its window needs it, each pad with its reason in the stage's log (inbound_tx plan, section Clocks; trials A to F in runs/clock-power-1.rst). The gates moved from 0.44 to 0.73 ns to 1.06 to 1.72 ns of the insertion, and the enable slack at the gates rose from 4.63 to 5.16 ns to 5.25 to 6.24 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Sign-off
     - clock_power_mw of power_mw
     - Setup / hold
     - Clock report
   * - release-1.1
     - 76a5270
     - SIGNOFF PASS
     - 11.06 of 22.36 mW
     - +0.022 / +0.041 ns
     - met
   * - route-17
     - 05f9936
     - stopped in the third ECO pass (a script error)
     -
     -
     -
   * - route-18
     - 0bb0aef
     - SIGNOFF FAIL (one bus bit at 305.3 fF)
     - 6.12 of 17.33 mW
     - +0.050 / +0.040 ns
     - clk_adc skew 0.514 ns, clk_dac from 2.190 ns
   * - route-19
     - 2d83093
     - SIGNOFF PASS, not recorded
     - 5.99 of 17.24 mW
     - +0.050 / +0.039 ns
     - capture SRAM pins 2.195 ns, under 2.2
   * - route-20
     - b6d7e09
     - SIGNOFF PASS, figures recorded
     - 5.98 of 17.23 mW
     - +0.044 / +0.056 ns
     - every target met
   * - release-1.2
     - 401af09
     - SIGNOFF PASS, record compared
     - 5.98 of 17.23 mW
     - +0.044 / +0.056 ns
     - every target met
   * - tx-route-1
     - f56f21d
     - SIGNOFF PASS, figures recorded
     - 6.30 of 17.63 mW
     - +0.085 / +0.062 ns
     - clk_adc skew 0.681 ns missed
   * - release-2.0
     - 8c6be0e
     - SIGNOFF PASS, record compared
     - 6.30 of 17.63 mW
     - +0.085 / +0.062 ns
     - clk_adc skew 0.681 ns missed
   * - tx-route-3
     - 2c31f1c
     - SIGNOFF PASS, figures recorded
     - 6.41 of 17.47 mW
     - +0.015 / +0.065 ns
     - every target met
   * - release-2.1
     - 547b22d
     - SIGNOFF PASS, record compared
     - 6.41 of 17.47 mW
     - +0.015 / +0.065 ns
     - every target met

Route-20 took the SRAM window of the tree stage to the longest pad's width, so that the capture and gain SRAMs took a pad (route-19's capture SRAMs stood at 2.195 ns), and the ECO's hold margins to 0.06 and 0.045 ns (route-19's last pass left +0.035 ns). scripts/clock_power.tcl estimates clock power at the workload's share per region on a tree-stage or final database; on route-20's final database it read 5.979 mW against sign-off's 5.978 (runs/reports/clock_power_route20.txt), and runs/clock-power-1.rst gives release 1.1 against route-20 figure by figure.

Runs to release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Sign-off verdict
     - Setup / hold (sign-off)
     - Open at sign-off
     - Clock report
   * - route-6
     - 665ff1e
     - SIGNOFF FAIL: slack fails only on its stale pending row
     - +0.007 / +0.021 ns, met
     - clk_adc port skew 0.551 ns; 12 clock pins at 189 ps; one clock root driving 16; one pin at 301.5 fF
     - clk_dac 2.334 to 2.789 ns, clk_adc skew 0.833 ns
   * - route-9
     - 56cc28d
     - SIGNOFF OPEN
     - +0.010 / -0.154 ns
     - hold into u_interp.tbl_word; 25 clock pins at 210 ps; 10 slew and 2 capacitance pins
     - clk_dac 2.227 to 3.503 ns, skew 1.277 ns
   * - route-12
     - a4a3f6b
     - SIGNOFF OPEN
     - -0.029 ns / met
     - setup on the MSB synchronizer bound; 2 clock pins at 166 ps; one pin at 345.8 fF
     - clk_dac from 2.197 ns (missed)
   * - route-13
     - b1aa329
     - SIGNOFF FAIL: clocks and electrical pass but their stale pending rows fail
     - -0.033 / +0.044 ns
     - setup on the MSB synchronizer bound
     - clk_dac 2.191 to 2.633 ns (missed by 0.009 ns)
   * - route-14
     - f3db8bb
     - SIGNOFF FAIL on slack alone
     - -0.001 / +0.034 ns
     - setup at u_taps1 A_DOUT[10]
     - every target met: clk_dac 2.254 to 2.666 ns, skew 0.412 ns; clk_adc skew 0.445 ns
   * - route-15
     - 52d52d9
     - SIGNOFF PASS
     - +0.022 / +0.041 ns
     - nothing
     - every target met: clk_dac 2.255 to 2.656 ns, skew 0.400 ns; clk_adc skew 0.446 ns
   * - release-1.1
     - 76a5270
     - SIGNOFF PASS, record compared; --release SIGNOFF PASS
     - +0.022 / +0.041 ns
     - nothing
     - that of route-15, line for line

What closed since route-9 (runs/route-13.rst, runs/route-14.rst, runs/route-15.rst):

* The ECO had put capacitance buffers on clock nets and taken the interpolator's latest flops from 2.867 to 3.679 ns; it now leaves clock nets to the tree stage.
* The tree builder stood 181 of 1,340 buffers more than 60 um from their loads, leaves up to 290 um away across u_taps1. Each builder buffer now moves to the centroid of its loads and is held on a free site, leaves with loads over 300 um apart get twins, and roots over the fanout limit are split: clock-pin slew, clock fanout and the clock report pass at sign-off.
* Capacitance misses: a driver whose loads lie apart gets a buffer for each group of them, and a third, last ECO pass mends what still misses a limit: electrical passes at every corner.
* The 1.0 ns bound from the clk_adc write pointer's MSB to its synchronizers: the ECO moves their first stages to the MSB's flop.
* The u_taps1 read path (-0.001 ns in route-14): the first ECO pass removes the pad nearest the clock pin of an SRAM whose read path keeps under 0.15 ns, which took u_taps1's pin from 2.542 to 2.421 ns and setup to +0.022 ns.

Release 1.1 left nothing open at sign-off. Its known weaknesses, listed in runs/route-15.rst: the 0.022 ns setup margin on u_taps1's read data, the SRAM clock pin's missing lead over its flops, and a tree stage that still leaves the ECO to make the clock moves. Other runs: route-7 and route-10 to route-11 in runs/runs.csv.

RTL freeze: the RTL of commit 8cd7f8f, which carries the capture-phase change of the second review (doc/design_review.rst, R2-6 and P-1 to P-8). From here an RTL change needs a reason from a report, a review or a failing test.

Scripts
-------

The make targets and scripts below write most of the reports that the records quote. The others run a check on their own or regenerate the test vectors.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make clock_power``
     - The clock network's power estimate (scripts/clock_power.tcl) of the tree stage's database and of the final database: power with every gate open, or at the workload's share per region from a CLOCK_DUTY file, tree cells by size, pads, clock wire, enable slack at each gate, worst setup endpoints.
   * - ``make flop_report``
     - Clock-gated flop share by region of the synthesized netlist.
   * - ``scripts/capture_phase.sh``
     - Capture latency at all 16 clk_adc phases with a synchronizer model that resolves at random near its edge.
   * - ``scripts/scan_shift.py``
     - Scan shift simulation through every chain of the placed or final database.
   * - ``scripts/path_report.tcl``
     - Named paths of a placed or final database at the slow corner: the ten worst clk_dac endpoints, each tap's multiplier stages, index and product paths, and the register read path (PATH_SPEF reads an extraction).
   * - ``scripts/worst_endpoints.sh``
     - The ten worst setup and recovery endpoints at the slow corner and the ten worst hold and removal endpoints at the fast corner, in functional mode, from the slack rows of a sign-off run's timing reports. It stops with WORST ENDPOINTS FAIL on a missing sta.tsv or one without slack rows, which was tried on both when it was written.
   * - ``scripts/adc_bands.tcl``
     - Each clk_adc tap of a final database: place, distance from the clk_adc pin, flops behind it and their insertion at both corners (BAND_DB, BAND_SPEF); fails on a missing tap or one that clocks no flop.
   * - ``scripts/unit_bands.tcl``
     - Registers of each unit by band around u_taps1 on a placed or final database; fails on a database without placement.
   * - ``scripts/place_report.tcl``
     - Interpolator registers and cone cells south of u_taps1, the worst setup into each pair bank and the ADC FIFO's distance from its pins, on a placed database or an extraction (PLACE_DB, PLACE_SPEF).
   * - ``scripts/eco_passes.py REPORTS``
     - Each routed ECO pass's slack at its start, on its estimate and routed, and its verdict; fails when a pass handed on a larger setup miss or a new hold miss.
   * - ``scripts/msb_offset.tcl``
     - The MSB toggle's offset at both synchronizer first stages in sixteenths, from the final database and sign-off's extraction (MSB_DB, MSB_SPEF); fails under two sixteenths of margin.
   * - ``scripts/pin_table.py LEF [RELEASE]``
     - The pin table of a hand-off LEF by side and port group, as reStructuredText (the tables of doc/integration.rst); stops on a pin that touches no edge or fits no group.
   * - ``scripts/netlist_sum.sh``
     - A synthesized netlist's checksum without source-location attributes, to compare netlists of two checkouts.
   * - ``scripts/fourstate.sh``
     - Four-state Icarus simulation: no control output unknown after reset.
   * - ``python3 model/gen_vectors.py``
     - Regenerates the test vectors in tests/cases from the reference model.
