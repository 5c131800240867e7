# inbound_tx

inbound_tx is the inbound burst transmitter of a BeiDou two-way messaging terminal. It takes message words and outbound-epoch times of arrival from the receive baseband, spreads each message into QPSK chips at 4.08 Mcps, shapes them with a polyphase root-raised-cosine interpolator, corrects them with a memory-polynomial predistorter, and sends the burst to the DAC at 122.4 MHz, one complex sample per cycle, at the epoch plus the programmed response delay less the measured path delay, to a sixteenth of a sample. Between bursts an adaptation engine measures the loopback delay from captured reference and feedback samples and updates the predistorter's gain tables. The block is implemented flat in IHP SG13G2 with seven SRAMs at PD_TAPS 2. Its derivative inbound_tx_pd3 is the same RTL at PD_TAPS 3, with eight SRAMs, and is released with it.

![Routed layout of inbound_tx from RTL, run relayout-3, commit 5eeba4b (picture written by flow/finish.tcl)](doc/figures/route.png)

## Status

The RTL on main differs from release 2.2 in five mends at the ports, and IQ_SWAP (CTRL bit 4), which release 2.2 added to its routed databases by the ECO iq_swap, is synthesized from the RTL with them (runs/relayout-2.rst gives each fault and its test). Both levels were laid out again from synthesis at commit 5eeba4b, at 7 threads side by side, with the flow's mends for the test_mode net's slew, the split magnitude registers and the nets that a macro cuts off in routing and in the ECO (runs/relayout-3.rst). inbound_tx_pd3 is signed off; inbound_tx is not, so release 2.2 (commit 2ffed6f) stays the signed-off hand-off of both levels.

- inbound_tx, run relayout-3: `make signoff` ended **SIGNOFF FAIL** (27 passed) on two checks. LVS finds one short, between net12971 and _035969_, which the router and the DRC check do not see and which a KLayout connectivity trace of the GDS does not show; where it lies was not found. The electrical check finds u_capture.u_ref.u_macro/A_DOUT[13] at 65.32 fF against the SRAM's 64 fF at the slow corner, added by the last ECO pass's route. Of the project's checks, the clock report misses the clk_dac insertion ceiling (2.726 ns against 2.70 ns, 294 adapt flops behind one pad of the tree). Every other check passes, setup and hold included, and the test_mode net now meets its slew limit.
- inbound_tx_pd3, run relayout-5-pd3: `make signoff_pd3` ended **SIGNOFF PASS** (29 passed) with the locked limits, and the project's checks passed 14 of 14. Its first global route left 216 overflow on nets that a macro cuts off, which three rounds of buffers round u_taps1's west end cleared, and its three ECO passes ran to the end. It is signed off as a run, not as a release: no release 3.0 is cut while inbound_tx fails.

The test command passes on main (CI). signoff/pending is empty. The ECO iq_swap's files (eco/, flow/iq_swap.tcl, signoff/inbound_tx_iq_swap.toml and signoff/inbound_tx_pd3_iq_swap.toml) are no longer part of the build and run at commit 2ffed6f only.

## Targets

Figures of the layouts on main, from the sign-off of each run unless named. Release 2.2's signed-off figures are in runs/release-2.2.rst and the integration notes.

| Target | Specification | inbound_tx, run relayout-3 (not signed off) | inbound_tx_pd3, run relayout-5-pd3 (SIGNOFF PASS) |
|---|---|---|---|
| Setup, slow corner, 5% OCV, functional mode | slack >= 0 | +0.079 ns (MSB path under its 1.0 ns bound), clk_dac data paths +0.137 ns, recovery +0.937 ns (flow's last ECO pass) | +0.090 ns (u_adapt.adapt_ref_conj[4] to u_pd.mag_half[2], a clk_dac data path), recovery +0.610 ns |
| Hold, fast / slow corner | slack >= 0 | +0.059 / +0.179 ns | +0.060 / +0.177 ns |
| clk_dac insertion, SRAM clock pins included | 2.2 to 2.7 ns, slow corner | **missed**: 2.315 to 2.726 ns | 2.215 to 2.588 ns |
| clk_dac skew, gated and ungated, slow / fast | 0.6 ns | 0.411 / 0.238 ns | 0.373 / 0.208 ns |
| clk_adc skew slow / fast, insertion | 0.5 ns, 2.7 ns | 0.192 / 0.099 ns, 0.728 ns | 0.188 / 0.092 ns, 0.719 ns |
| clk_bb skew, insertion | 0.5 ns, 2.7 ns | 0.024 ns, 0.654 ns | 0.143 ns, 0.597 ns |
| clk_dac flops behind clock gates | >= 90% | 92.4% (3,980 of 4,309) | 93.5% (4,725 of 5,055) |
| Clock network power at sign-off's workload | at most 8.30 mW, a quarter under release 1.1's 11.06 mW | 6.25 of 17.41 mW | 6.42 of 18.20 mW |
| Starting / final utilization | 53% | set at 53% / 56.1% without fill | set at 53% / 56.2% |
| Static IR drop per rail | 2.5% | 0.132% (VSS; VDD 0.115%) | 0.128% (VSS; VDD 0.123%) |
| Slew, capacitance, fanout | the kit's limits | **missed**: u_capture.u_ref A_DOUT[13] at 65.32 fF against 64 fF, slow corner | met |
| Interpolator output to DAC port | fixed, <= 11 cycles | 10 cycles (scripts/latency.sh) | 10 cycles |
| Capture latency | 16 (S + 2) - FB_PHASE at every re-centre | all 16 clk_adc phases, 144 re-centres, 64 passes (CI's step capture_phase on each landing commit) | the same figures |
| Adaptation pass | <= 2,048 cycles | 1,540 (bench figure adapt_cycles) | 1,572 |
| Gaps inside a burst | 0 | 0 (burst_gap_cycles) | 0 |
| Routing, antennas, DRC, LVS | clean | **missed**: one LVS short; routing, antennas and DRC pass | sign-off's checks pass |
| Scan shift | every chain | 8 chains, 4,922 flops (scripts/scan_shift.py) | 8 chains, 5,668 flops |
| Cells | about 32,000; sign-off counts them without buffers and ties against 1.5 times its setting of 92,000 (inbound_tx_pd3: 108,000) | 44,360 (92,645 with buffers) | 54,298 (113,053 with buffers) |
| Outline, 1.6 times as tall as wide | die at most 2,660,000 um2 (inbound_tx_pd3: 2,900,000 to 3,130,000) | 1284.96 x 2048.76 um, 2,632,575 um2 | 1,381.44 x 2,203.74 um, 3,044,335 um2 |

The cell count is above the plan because IHP SG13G2 has no full-adder cell, so each tap's complex multiplier takes about 7,000 cells (runs/synth-1.rst). At run relayout-3 the bench with the extra bench (tests/survivor_tb.sv, 11 runs) covers 100% of lines and 99.8% of branches, and the mutant check catches 27 of 30 drawn mutants and 17 of 20 in control logic (relayout-5-pd3: 27 of 30 and 18 of 20). runs/relayout-2.rst lists the survivors and why they stay.

## Build, test and sign-off

| Command | What it does |
|---|---|
| `make test` | The test command, which `.ci/run` calls: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the early sign-off on the placed database, the floorplan, gated-share, scan-shift, latency and capture-phase checks with their bad inputs, the model selftest, the pin-table script on a good and a bad LEF, the ECO-pass check on a good and a bad case, and the four-state reset check; for inbound_tx_pd3 its design, bench and coverage checks (the last with the extra bench), its synthesis and tap-depth check, `signoff run signoff/inbound_tx_pd3.toml --early` on its synthesized netlist, and the two-tap build failing the tap-depth check and the floorplan's; inbound_tx's netlist checksum against that of the recorded figures. |
| `make flow` | Synthesis, floorplan, scan, power grid and placement into build/flow, with the floorplan check. |
| `make views` | Clock tree, routing, extraction, the routed ECO, fill, GDS and the views (LEF, SPEF at three corners, Liberty at three corners, SDC of both modes). |
| `make clock_report` | The per-region clock report of the final database with its extraction at the slow and fast corners, into build/flow/handoff. |
| `make handoff` | The hand-off folder build/flow/handoff (GDS, LEF, Liberty, netlist with supplies, SPEF, SDC, scan chains, clock report, manifest) and its read-back in KLayout and OpenSTA. `make handoff_bad` shows the read-back failing on broken views. |
| `make signoff` | Everything to the hand-off, then the whole sign-off and the project's own checks (scripts/signoff.sh); only SIGNOFF PASS signs off. RUN and RELEASE name the run and the release in the hand-off's manifest; SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv instead of comparing them. NUM_CORES defaults to 7, the count of runs relayout-3 and relayout-5-pd3 (release 2.2's runs used 8). |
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
