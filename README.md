# inbound_tx

inbound_tx is the inbound burst transmitter of a BeiDou two-way messaging terminal. It takes message words and outbound-epoch times of arrival from the receive baseband, spreads each message into QPSK chips at 4.08 Mcps, shapes them with a polyphase root-raised-cosine interpolator, corrects them with a memory-polynomial predistorter, and sends the burst to the DAC at 122.4 MHz, one complex sample per cycle, at the epoch plus the programmed response delay less the measured path delay, to a sixteenth of a sample. Between bursts an adaptation engine measures the loopback delay from captured reference and feedback samples and updates the predistorter's gain tables. The block is implemented flat in IHP SG13G2 with seven SRAMs at PD_TAPS 2. Its derivative inbound_tx_pd3 is the same RTL at PD_TAPS 3, with eight SRAMs, and is released with it.

![Routed layout of inbound_tx in release 2.2, run release-2.2, commit 2ffed6f (picture written by flow/iq_swap.tcl)](doc/figures/route.png)

## Status

Release 2.2 is signed off at both levels from commit 2ffed6f. It is release 2.1 (commit 547b22d) with the ECO iq_swap: CTRL bit 4, IQ_SWAP, exchanges dac_i and dac_q for a burst (doc/interface.rst), and flow/iq_swap.tcl adds it to each level's routed database by hand. Runs release-2.2 (inbound_tx) and release-2.2-pd3 (inbound_tx_pd3) built each level from an empty folder in one sequence at 8 threads. Release 2.1's make signoff ended **SIGNOFF PASS** with the record compared (18 of 18). The ECO's sign-off then ended **SIGNOFF PASS** with its record compared (18 of 18), every project check passing (15 of 15 and 16 of 16) and the hand-off read back (READBACK PASS, 19 items), and `signoff run --release` ended **SIGNOFF PASS** (31 passed). Every figure needs 8 threads, the Makefile's default, since another count reruns the stages and may route differently.

signoff/pending holds one row: inbound_tx's patched design catches 27 of 30 drawn mutants against release 2.1's 28, and the mutant that moved is equivalent at the ports. The kit's stricter antenna deck finds two gates at a ratio of 249.8 that release 2.1's inbound_tx already held (doc/integration.rst, Open items).

The figures below are release 2.2's from those runs, unless a cell names another run. [runs/README.rst](runs/README.rst) holds the run history, the release tables and the known weaknesses, and runs/release-2.2.rst the build sequence, the comparison with release 2.1 and what went unchecked.

## Targets

| Target | Specification | inbound_tx, run release-2.2 | inbound_tx_pd3, run release-2.2-pd3 |
|---|---|---|---|
| Setup, slow corner, 5% OCV, functional mode | slack >= 0 | +0.014 ns (recovery of the clk_dac reset), MSB path +0.083 ns under its 1.0 ns bound, clk_dac data paths +0.129 ns | +0.085 ns (MSB path under its 1.0 ns bound), clk_dac data paths +0.295 ns, recovery +0.836 ns |
| Hold, fast / slow corner | slack >= 0 | +0.065 / +0.220 ns | +0.054 / +0.203 ns |
| clk_dac insertion, SRAM clock pins included | 2.2 to 2.7 ns, slow corner | 2.265 to 2.567 ns | 2.251 to 2.578 ns |
| clk_dac skew, gated and ungated, slow / fast | 0.6 ns | 0.301 / 0.186 ns | 0.327 / 0.138 ns |
| clk_adc skew slow / fast, insertion | 0.5 ns, 2.7 ns | 0.185 / 0.097 ns, 0.721 ns | 0.183 / 0.094 ns, 0.716 ns |
| clk_bb skew, insertion | 0.5 ns, 2.7 ns | 0.123 ns, 0.702 ns | 0.015 ns, 0.603 ns |
| clk_dac flops behind clock gates | >= 90% | 92.4% (3,979 of 4,308) | 93.5% (4,724 of 5,054) |
| Clock network power at sign-off's workload | at most 8.30 mW, a quarter under release 1.1's 11.06 mW | 6.42 of 17.50 mW | 6.34 of 18.09 mW |
| Starting / final utilization | 53% | 52.9% / 56.0% without fill | set at 53% / 56.3% |
| Static IR drop per rail | 2.5% | 0.126% (VSS; VDD 0.108%) | 0.128% (VDD) |
| Interpolator output to DAC port | fixed, <= 11 cycles | 10 cycles (scripts/latency.sh) | 10 cycles |
| Capture latency | 16 (S + 2) - FB_PHASE at every re-centre | all 16 clk_adc phases, 144 re-centres, 64 passes (scripts/capture_phase.sh at 8cd7f8f, and CI's step capture_phase on each landing commit) | the same figures (run pd3-synth-1, d4bdf29) |
| Adaptation pass | <= 2,048 cycles | 1,540 (bench figure adapt_cycles) | 1,572 |
| Gaps inside a burst | 0 | 0 (burst_gap_cycles) | 0 |
| Routing, antennas, DRC, LVS | clean | sign-off's checks pass | sign-off's checks pass |
| Scan shift | every chain | 8 chains, 4,921 flops (scripts/scan_shift.py) | 8 chains, 5,667 flops |
| Cells | about 32,000; sign-off counts them without buffers and ties against 1.5 times its setting of 92,000 (inbound_tx_pd3: 108,000) | 44,296 (92,514 with buffers), synthesized from the patched RTL | 54,355 (113,165 with buffers) |
| Outline, 1.6 times as tall as wide | die at most 2,660,000 um2 (inbound_tx_pd3: 2,900,000 to 3,130,000) | 1284.48 x 2048.76 um, 2,631,591 um2 | 1,382.40 x 2,203.74 um, 3,046,450 um2 |

The cell count is above the plan because IHP SG13G2 has no full-adder cell, so each tap's complex multiplier takes about 7,000 cells (runs/synth-1.rst). Coverage is 100% of lines and 99.8% of branches at both levels. With the extra bench (tests/survivor_tb.sv, patched for the ECO), the mutant check of release 2.2 catches 27 of 30 drawn mutants and 18 of 20 in control logic at inbound_tx and 28 of 30 and 18 of 20 at inbound_tx_pd3 (release 2.1: 28 and 27 of 30). runs/README.rst, section Release 2.1, lists the survivors and why they stay.

## Build, test and sign-off

| Command | What it does |
|---|---|
| `make test` | The test command, which `.ci/run` calls: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the early sign-off on the placed database, the floorplan, gated-share, scan-shift, latency and capture-phase checks with their bad inputs, the model selftest, the pin-table script on a good and a bad LEF, the ECO-pass check on a good and a bad case, and the four-state reset check; for inbound_tx_pd3 its design, bench and coverage checks (the last with the extra bench), its synthesis and tap-depth check, `signoff run signoff/inbound_tx_pd3.toml --early` on its synthesized netlist, and the two-tap build failing the tap-depth check and the floorplan's; inbound_tx's netlist checksum against that of the recorded figures. |
| `make flow` | Synthesis, floorplan, scan, power grid and placement into build/flow, with the floorplan check. |
| `make views` | Clock tree, routing, extraction, the routed ECO, fill, GDS and the views (LEF, SPEF at three corners, Liberty at three corners, SDC of both modes). |
| `make clock_report` | The per-region clock report of the final database with its extraction at the slow and fast corners, into build/flow/handoff. |
| `make handoff` | The hand-off folder build/flow/handoff (GDS, LEF, Liberty, netlist with supplies, SPEF, SDC, scan chains, clock report, manifest) and its read-back in KLayout and OpenSTA. `make handoff_bad` shows the read-back failing on broken views. |
| `make signoff` | Everything to the hand-off, then the whole sign-off and the project's own checks (scripts/signoff.sh); only SIGNOFF PASS signs off. RUN and RELEASE name the run and the release in the hand-off's manifest; SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv instead of comparing them. NUM_CORES defaults to 8, the count of every recorded run. |
| `make pd3`, `make signoff_pd3` | The same for the derivative inbound_tx_pd3 (LEVEL=inbound_tx_pd3) into build/pd3: through placement with the floorplan check, or through the whole sign-off, the project's checks and the tap-depth check. |

inbound_tx_pd3 is configured by signoff/inbound_tx_pd3.toml beside the locked signoff/inbound_tx_pd3.limits.toml and by design_pd3.json, which gives the define INBOUND_TX_PD_TAPS=3 to the package's guarded override (default 2). Any target takes LEVEL=inbound_tx_pd3. A stage reruns only when the content of one of its inputs, its settings or an earlier stage changes (scripts/stage.sh), so a fresh checkout beside an earlier build folder reuses every stage that is unchanged (runs/build-reuse.rst). runs/README.rst, section Scripts, lists the project's report scripts.

## Releases

A release is found by its commit (tags v1.0 to v1.2 exist, and nothing depends on them). To rebuild one, check out its commit beside the locked limits of its time, link build/ to an empty folder and type its commands. Signed-off releases then take `signoff run signoff/NAME.toml --release --out build/signoff/release` at each level (release 2.2: NAME_iq_swap.toml, with an --out of its own). runs/releases.csv holds the verdicts, and runs/README.rst the times and the lock of each release's time.

| Release | Commit | Commands | Record |
|---|---|---|---|
| 2.2 | 2ffed6f | `make signoff RUN=release-2.2 RELEASE=2.1`, then `make iq_swap_signoff RUN=release-2.2 RELEASE=2.2`; inbound_tx_pd3 the same with signoff_pd3, iq_swap_signoff_pd3 and RUN=release-2.2-pd3 | runs/release-2.2.rst |
| 2.1 | 547b22d | `make signoff RUN=release-2.1 RELEASE=2.1`, `make signoff_pd3 RUN=release-2.1-pd3 RELEASE=2.1` | runs/release-2.1.rst |
| 2.0 | 8c6be0e | `make signoff RUN=release-2.0 RELEASE=2.0`, `make signoff_pd3 RUN=release-2.0-pd3 RELEASE=2.0` | runs/release-2.0.rst |
| 1.2 | 401af09 | `make signoff RUN=release-1.2 RELEASE=1.2` | runs/release-1.2.rst |
| 1.1 | 76a5270 | `make signoff RUN=release-1.1 RELEASE=1.1` | runs/release-1.1.rst |
| 1.0 | 903a0ad | `make signoff` (run route-4, not signed off) | runs/release-1.0.rst |

## Documents

[doc/plan.rst](doc/plan.rst) is the specification with its floorplan and clocking, [doc/interface.rst](doc/interface.rst) what is seen at the ports and registers, [doc/integration.rst](doc/integration.rst) the hand-off of release 2.2 for both levels (pins, supply and IR drop, insertion per clock, constraints, resets, scan chains and margins), and [doc/design_review.rst](doc/design_review.rst) the review table.

## Tools

The project needs the installed `signoff` command (the project's sign-off, in which only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, ImageMagick's convert, Python 3 with NumPy, and the IHP SG13G2 kit in $PDK_ROOT.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | plan, interface, design review, integration notes, figures |
| rtl/ | SystemVerilog, one module a file |
| tb/ | top-level testbench, capture-phase bench with its synchronizer model, four-state and scan-shift benches |
| model/ | bit-exact reference model and vector generator (`python3 model/gen_vectors.py`) |
| tests/ | survivor_tb.sv, the extra bench; cases/: vectors and bad inputs written by the project |
| constraints/ | func.sdc and shift.sdc |
| flow/ | ORFS synthesis configuration and the Tcl stages |
| scripts/ | the project's own checks, the hand-off and its read-back, the wire calibration |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | table of runs and a record of each run that decided something |
