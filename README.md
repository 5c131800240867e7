# inbound_tx

inbound_tx is the inbound burst transmitter of a BeiDou two-way messaging terminal. It takes message words and outbound-epoch times of arrival from the receive baseband, spreads each message into QPSK chips at 4.08 Mcps, shapes them with a polyphase root-raised-cosine interpolator, corrects them with a memory-polynomial predistorter, and sends the burst to the DAC at 122.4 MHz, one complex sample per cycle, at the epoch plus the programmed response delay less the measured path delay, to a sixteenth of a sample. Between bursts an adaptation engine measures the loopback delay from captured reference and feedback samples and updates the predistorter's gain tables. The block is implemented flat in IHP SG13G2 with seven SRAMs at PD_TAPS 2. Its derivative inbound_tx_pd3 is the same RTL at PD_TAPS 3, with eight SRAMs, and is released with it.

![Routed layout of inbound_tx from RTL, run relayout-9, commit eaa07b0 (picture written by flow/finish.tcl)](doc/figures/route.png)

## Status

The RTL on main differs from release 2.2 in seven mends at the ports, and IQ_SWAP (CTRL bit 4), which release 2.2 added to its routed databases by the ECO iq_swap, is synthesized from the RTL with them (runs/relayout-2.rst gives the first five faults and their tests, runs/relayout-4.rst the sixth and runs/relayout-7.rst the seventh). The flow puts an antenna diode beside each SRAM input and beside each gate input that an SRAM output drives (flow/diodes.tcl), since the kit's antenna deck in the stricter reading of sign-off's closing notes found two SRAM address nets of run relayout-7 at 259 and 245 against 200, which sign-off's antenna check passes. The project's check antenna_strict runs that deck on the GDS. Both levels were laid out again from synthesis at the RTL of commit 590a858, at 7 threads side by side (runs/relayout-9.rst). No release 3.0 is cut, so release 2.2 (commit 2ffed6f) stays the released hand-off of both levels.

- inbound_tx, run relayout-9 (hand-off at commit eaa07b0): `make signoff` ended **SIGNOFF PASS** (29 passed), and the project's 13 checks on the same build passed, antenna_strict (no gate reported) and the clock report among them. `signoff run --release` on the same build ended SIGNOFF PASS (30 passed, the record compared 18 of 18). The worst setup slack is +0.074 ns, on the MSB synchronizer's bound.
- inbound_tx_pd3, run relayout-9-pd3 (same commit): scripts/signoff.sh, make signoff_pd3's last step, ran on the build's final files and ran sign-off with signoff/pending's rows of the run before, which failed only because nothing failed under them any more, and the project's 14 checks passed, antenna_strict (no gate reported), the clock report and the tap-depth check among them. With the rows removed, `signoff run signoff/inbound_tx_pd3.toml --record` on the same build ended **SIGNOFF PASS (29 passed)**. The worst setup slack is +0.018 ns. Its route and ECO stages ran at commit 6d61730, whose route stage differs from main's only in a third antenna round that this run did not need (runs/relayout-9.rst).

signoff/pending is empty. The test command passes on main (CI). The ECO iq_swap's files (eco/, flow/iq_swap.tcl, signoff/inbound_tx_iq_swap.toml and signoff/inbound_tx_pd3_iq_swap.toml) are not part of the build and run at commit 2ffed6f only.

## Targets

Figures of both levels' layouts on main from the sign-off of runs relayout-9 and relayout-9-pd3 unless named. Release 2.2's signed-off figures are in runs/release-2.2.rst.

| Target | Specification | inbound_tx, run relayout-9 (SIGNOFF PASS) | inbound_tx_pd3, run relayout-9-pd3 (SIGNOFF PASS) |
|---|---|---|---|
| Setup, slow corner, 5% OCV, functional mode | slack >= 0 | +0.074 ns (MSB synchronizer bound), clk_dac registers +0.359 ns on the last ECO pass's routes; recovery +0.579 ns | +0.018 ns (u_adapt.z_diff[9] to u_adapt.acc[389]); recovery +0.141 ns |
| Hold, fast / slow corner | slack >= 0 | +0.060 / +0.223 ns | +0.059 / +0.209 ns |
| clk_dac insertion, SRAM clock pins included | 2.2 to 2.7 ns, slow corner | 2.262 to 2.638 ns | 2.257 to 2.563 ns |
| clk_dac skew, gated and ungated, slow / fast | 0.6 ns | 0.376 / 0.182 ns | 0.307 / 0.214 ns |
| clk_adc skew slow / fast, insertion | 0.5 ns, 2.7 ns | 0.196 / 0.103 ns, 0.724 ns | 0.187 / 0.093 ns, 0.718 ns |
| clk_bb skew, insertion | 0.5 ns, 2.7 ns | 0.142 ns, 0.767 ns | 0.034 ns, 0.715 ns |
| Clock-pin slew, typical corner | 150 ps | 96.8 ps | 100.3 ps |
| clk_dac flops behind clock gates | >= 90% | 92.4% (3,980 of 4,309) | 93.5% (4,725 of 5,055) |
| Clock network power at sign-off's workload | at most 8.30 mW, a quarter under release 1.1's 11.06 mW | 6.21 of 17.30 mW | 6.47 of 18.31 mW |
| Starting / final utilization | 53% | set at 53% / 56.3% | set at 53% / 56.6% |
| Static IR drop per rail | 2.5% | 0.126% (VDD; VSS 0.121%) | 0.183% (VSS; VDD 0.122%) |
| Slew, capacitance, fanout | the kit's limits | met; worst SRAM output 49.65 fF against 64 fF | met; worst SRAM output 45.8 fF |
| Interpolator output to DAC port | fixed, <= 11 cycles | 10 cycles (scripts/latency.sh) | 10 cycles |
| Capture latency | 16 (S + 2) - FB_PHASE at every re-centre | all 16 clk_adc phases, 144 re-centres, 64 passes (CI's step capture_phase on each landing commit) | the same figures |
| Adaptation pass | <= 2,048 cycles | 1,540 (bench figure adapt_cycles) | 1,572 |
| Gaps inside a burst | 0 | 0 (burst_gap_cycles) | 0 |
| Routing, antennas, DRC, LVS | clean | sign-off's checks pass; the stricter antenna deck reports no gate (project check antenna_strict) | the same |
| Scan shift | every chain | 8 chains, 4,922 flops (scripts/scan_shift.py) | 8 chains, 5,668 flops |
| Cells | about 32,000; sign-off counts them without buffers and ties against 1.5 times its setting of 92,000 (inbound_tx_pd3: 108,000) | 43,966 (91,856 with buffers) | 53,698 (111,859 with buffers) |
| Outline, 1.6 times as tall as wide | die at most 2,660,000 um2 (inbound_tx_pd3: 2,900,000 to 3,130,000) | 1282.56 x 2044.98 um, 2,622,810 um2 | 1377.60 x 2196.18 um, 3,025,458 um2 |

The cell count is above the plan because IHP SG13G2 has no full-adder cell, so each tap's complex multiplier takes about 7,000 cells (runs/synth-1.rst). At run relayout-9 the bench with the extra bench (tests/survivor_tb.sv, 13 runs) covers 100% of lines and 99.8% of branches, and the mutant check catches 27 of 30 drawn mutants and 17 of 20 in control logic. runs/relayout-2.rst lists the survivors and why they stay.

## Build, test and sign-off

| Command | What it does |
|---|---|
| `make test` | The test command, which `.ci/run` calls: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the early sign-off on the placed database, the floorplan, gated-share, scan-shift, latency and capture-phase checks with their bad inputs, the model selftest, the pin-table script on a good and a bad LEF, the ECO-pass check on a good and a bad case, the stricter antenna check on a generated GDS whose bare gate it must report, and the four-state reset check; for inbound_tx_pd3 its design, bench and coverage checks (the last with the extra bench), its synthesis and tap-depth check, `signoff run signoff/inbound_tx_pd3.toml --early` on its synthesized netlist, and the two-tap build failing the tap-depth check and the floorplan's; inbound_tx's netlist checksum against that of the recorded figures. |
| `make flow` | Synthesis, floorplan, scan, power grid and placement into build/flow, with the floorplan check. |
| `make views` | Clock tree, routing, extraction, the routed ECO, fill, GDS and the views (LEF, SPEF at three corners, Liberty at three corners, SDC of both modes). |
| `make clock_report` | The per-region clock report of the final database with its extraction at the slow and fast corners, into build/flow/handoff. |
| `make handoff` | The hand-off folder build/flow/handoff (GDS, LEF, Liberty, netlist with supplies, SPEF, SDC, scan chains, clock report, manifest) and its read-back in KLayout and OpenSTA. `make handoff_bad` shows the read-back failing on broken views. |
| `make signoff` | Everything to the hand-off, then the whole sign-off and the project's own checks (scripts/signoff.sh), the stricter antenna deck on the GDS among them (scripts/antenna_strict.sh, about 20 minutes beside sign-off); only SIGNOFF PASS signs off. RUN and RELEASE name the run and the release in the hand-off's manifest; SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv instead of comparing them. NUM_CORES defaults to 7, the count of runs relayout-3 to relayout-9-pd3 (release 2.2's runs used 8). |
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
