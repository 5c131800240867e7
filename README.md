# inbound_tx

inbound_tx is the inbound burst transmitter of a BeiDou two-way messaging terminal. It takes message words and outbound-epoch times of arrival from the receive baseband, spreads each message into QPSK chips at 4.08 Mcps, shapes them with a polyphase root-raised-cosine interpolator, corrects them with a memory-polynomial predistorter, and sends the burst to the DAC at 122.4 MHz, one complex sample per cycle, at the epoch plus the programmed response delay less the measured path delay, to a sixteenth of a sample. Between bursts an adaptation engine measures the loopback delay from captured reference and feedback samples and updates the predistorter's gain tables. The block is one level, implemented flat in IHP SG13G2 with seven SRAMs at PD_TAPS 2.

![Routed layout, run route-4](doc/figures/route.png)

## Status

The design is not signed off. Release 1.0 is the build of run route-4: one `make signoff` from an empty build folder in a fresh checkout of commit 903a0ad beside the locked limits, with the routed ECO in the chain to GDS. Its whole sign-off run ends SIGNOFF OPEN: lock (compared with the locked limits), drc (the kit's KLayout deck), lvs, equiv, gatesim, rtl, power, ir, bench, coverage, mutants and every layout and constraint check pass, and slack, clocks and electrical stay open, each in signoff/pending with its figure (runs/reports/signoff_route4.txt, runs/signoff.csv). The run's `--release` verdict is in runs/release-1.0.rst, and the tag v1.0 stands on commit 903a0ad.

What is closed against run route-3: the routed ECO routes clean and stands in the chain (C6); hold is met at both corners (+0.023 ns); the flow's estimates and extraction now equal sign-off's extraction (C1); setup improved from -1.494 to -0.404 ns; slew misses fell from 113 pins to none and capacitance misses from 56 to 10; stages are reused by content (C7); the capture latency holds at every clk_adc phase (second review, case 6).

What is open (signoff/pending): setup -0.404 ns on 9 endpoints of a predistorter tap multiplier (u_pd.tap[0]); 10 capacitance pins and 146 ports without a buffer; clk_adc port skew 0.525 ns against 0.5 ns and clock-pin slew 345 ps against 150 ps on the ungated east tap; in the per-region clock report, clk_dac insertion 2.366 to 2.881 ns against 2.2 to 2.7 ns and clk_adc skew 0.80 ns against 0.5 ns. The records of each class are listed under "Runs" below.

Commits after 903a0ad add a second ECO pass. Run route-5 took it through make signoff on route-4's routed database (setup -0.341 ns, hold +0.042 ns, SIGNOFF OPEN on the same three checks; runs/route-5.rst), after this release's --release run. The RTL is unchanged since 8cd7f8f.

`make signoff` of run route-4 took 4,716 s with 8 threads (about 79 minutes): 3,421 s of stages from synthesis to the hand-off (routing 1,538 s, the ECO 850 s) and 1,293 s of sign-off and the project's own checks.

RTL freeze: the RTL of commit 8cd7f8f, which carries the capture-phase change of the second review (doc/design_review.rst, R2-6 and P-1 to P-8). From here an RTL change needs a reason from a report, a review or a failing test.

Outline: die 1289.76 x 2056.32 um (2.652 mm2), core 1269.60 x 2033.64 um.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, slow corner with 5% OCV, functional mode | slack >= 0 | -0.404 ns on 9 of 10,184 endpoints (u_pd.tap[0]), sign-off | route-4, 903a0ad |
| Setup, shift mode | slack >= 0 | +2.777 ns at the slow corner, sign-off | route-4, 903a0ad |
| Hold, slow and fast corners | slack >= 0 | +0.115 ns slow, +0.023 ns fast, sign-off | route-4, 903a0ad |
| clk_dac insertion, SRAM clock pins included | 2.2 to 2.7 ns at the slow corner | 2.366 to 2.881 ns (synchronizers 2.881, u_taps1 A_CLK 2.850 ns) | route-4, 903a0ad |
| clk_dac skew, gated and ungated together | 0.6 ns, slow and fast | 0.516 / 0.337 ns | route-4, 903a0ad |
| clk_adc skew / insertion | 0.5 ns / 2.7 ns | 0.803 ns (missed) / 1.242 ns; ADC input branch 0.440 to 0.466 ns | route-4, 903a0ad |
| clk_bb skew / insertion | 0.5 ns / 2.7 ns | 0.044 / 0.711 ns | route-4, 903a0ad |
| clk_dac flops behind clock gates | >= 90% | 92.3% (3,899 of 4,226) on the final database | route-4, 903a0ad |
| Starting / final utilization | 53% | 52.9% / 57.8% without fill | place-3, 2ce628b; route-4, 903a0ad |
| Static IR drop per rail | 2.5% | 0.331% (3.97 mV) at the workload's power of 21.82 mW, sign-off's ir | route-4, 903a0ad |
| Interpolator output to DAC port | fixed, <= 11 cycles | 10 cycles at three phase offsets, first sample on time (scripts/latency.sh) | route-4, 903a0ad |
| Capture latency | 16 (S + 2) - FB_PHASE at every re-centre | all 16 clk_adc phases, 144 re-centres, 64 passes (scripts/capture_phase.sh) | 8cd7f8f |
| Adaptation pass | <= 2,048 cycles | 1,540 (bench figure adapt_cycles) | route-4, 903a0ad |
| Gaps inside a burst | 0 | 0 (bench figure burst_gap_cycles) | route-4, 903a0ad |
| Routing | no violation, no antenna | 0 and 0 after the ECO; sign-off's routing and antenna checks pass | route-4, 903a0ad |
| DRC, LVS | clean | both pass (sign-off's drc and lvs) | route-4, 903a0ad |
| Cells | about 32,000; ceiling 92,000 | 91,332 synthesized (43,753 without buffers), 55,689 placed and routed (823,992 um2) | route-4, 903a0ad |
| Outline | die area at most 2,660,000 um2 | 2,652,159 um2 | route-4, 903a0ad |

The cell count is above the plan because IHP SG13G2 has no full-adder cell, so each tap's complex multiplier takes about 7,000 cells (runs/synth-1.rst). PD_TAPS 2 was chosen as nearest 32,000. Coverage of the bench's ten runs is 100% of lines and 99.8% of branches, and the bench catches 27 of 30 drawn mutants and 16 of 20 in control logic (sign-off's coverage and mutant checks in run route-4; no exclusion).

## Runs

| Class | Record |
|---|---|
| C1, estimate against extraction | runs/calib-2.rst |
| C2, setup round u_taps1 | runs/route-4a.rst, runs/route-4b.rst, runs/route-4.rst, runs/route-5.rst |
| C3, electrical | runs/route-4.rst, runs/eco-3.rst |
| C4, clocks | runs/route-4.rst, runs/reports/clock_report_route4.txt |
| C5, hold | runs/route-4.rst |
| C6, the routed ECO | runs/eco-3.rst |
| C7, build reuse | runs/build-reuse.rst |
| Case 6, capture latency at every phase | doc/design_review.rst (R2-6, P-1 to P-8) |
| Release 1.0 and its hand-off | runs/release-1.0.rst, runs/reports/readback_route4.txt; the stopped hand-off of route-5 in runs/handoff-route5.rst |

runs/runs.csv holds every run; runs/reports/worst_paths_route4.txt the worst paths of route-4.

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, ImageMagick's convert, Python 3 with NumPy, and the IHP SG13G2 kit in $PDK_ROOT.

## Use

| Command | What it does |
|---|---|
| `make test` | The test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the early sign-off on the placed database, the floorplan, gated-share, scan-shift, latency and capture-phase checks with their bad inputs, the model selftest and the four-state reset check. `.ci/run` calls it. |
| `make flow` | Synthesis, floorplan, scan, power grid and placement into build/flow, with the floorplan check. |
| `make views` | Clock tree, routing, extraction, the routed ECO, fill, GDS and the views (LEF, SPEF at three corners, Liberty at three corners, SDC of both modes). |
| `make clock_report` | The per-region clock report of the final database with its extraction at the slow and fast corners, into build/flow/handoff. |
| `make handoff` | The hand-off folder build/flow/handoff (GDS, LEF, Liberty, netlist with supplies, SPEF, SDC, scan chains, clock report, manifest) and its read-back in KLayout and OpenSTA. `make handoff_bad` shows the read-back failing on broken views. |
| `make signoff` | Everything to the hand-off, then the whole sign-off and the project's own checks (scripts/signoff.sh); only SIGNOFF PASS signs off. |
| `make flop_report` | Clock-gated flop share by region of the synthesized netlist. |
| `scripts/capture_phase.sh` | Capture latency at all 16 clk_adc phases with a synchronizer model that resolves at random near its edge. |
| `scripts/scan_shift.py` | Scan shift simulation through every chain of the placed or final database. |
| `scripts/fourstate.sh` | Four-state Icarus simulation: no control output unknown after reset. |
| `python3 model/gen_vectors.py` | Regenerates the test vectors in tests/cases from the reference model. |

A stage reruns only when the content of one of its inputs, its settings or an earlier stage changes (scripts/stage.sh), so a fresh checkout beside an earlier build folder reuses every stage that is unchanged (runs/build-reuse.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | plan (specification, floorplan and clocking), interface, design review, integration notes |
| rtl/ | SystemVerilog, one module a file |
| tb/ | top-level testbench, capture-phase bench with its synchronizer model, four-state and scan-shift benches |
| model/ | bit-exact reference model and vector generator |
| tests/cases/ | vectors and bad inputs written by the project |
| constraints/ | func.sdc and shift.sdc |
| flow/ | ORFS synthesis configuration and the Tcl stages |
| scripts/ | the project's own checks, the hand-off and its read-back, the wire calibration |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | table of runs and a record of each run that decided something |
