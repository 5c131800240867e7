# inbound_tx

inbound_tx is the inbound burst transmitter of a BeiDou two-way messaging terminal. It takes message words and outbound-epoch times of arrival from the receive baseband, spreads each message into QPSK chips at 4.08 Mcps, shapes them with a polyphase root-raised-cosine interpolator, corrects them with a memory-polynomial predistorter, and sends the burst to the DAC at 122.4 MHz, one complex sample per cycle, at the epoch plus the programmed response delay less the measured path delay, to a sixteenth of a sample. Between bursts an adaptation engine measures the loopback delay from captured reference and feedback samples and updates the predistorter's gain tables. The block is one level, implemented flat in IHP SG13G2 with seven SRAMs at PD_TAPS 2.

![Routed layout, run route-6 (picture written by flow/finish.tcl)](doc/figures/route.png)

## Status

The design is not signed off. Release 1.0 (tag v1.0 on commit 903a0ad, runs/release-1.0.rst) stays the build of run route-4. Since then three more `make signoff` runs were made in fresh checkouts beside the locked limits, each reusing the unchanged stages of an earlier build (RTL of 8cd7f8f throughout):

| Run | Commit | Sign-off verdict | Setup / hold (sign-off) | Open at sign-off | Clock report |
|---|---|---|---|---|---|
| route-6 | 665ff1e | SIGNOFF FAIL: slack fails only on its stale pending row | +0.007 / +0.021 ns, met | clk_adc port skew 0.551 ns; 12 clock pins at 189 ps; one clock root driving 16; one pin at 301.5 fF | clk_dac 2.334 to 2.789 ns, clk_adc skew 0.833 ns |
| route-7 | 294517f with cts.tcl of 3dd92f6 | SIGNOFF OPEN | -0.251 / +0.001 ns | 33 clock pins at 182 ps; two SRAM address pins at 0.625 ns; two capacitance pins | clk_dac 2.330 to 3.004 ns, skew 0.674 ns; clk_adc skew 0.569 ns |
| route-9 | 56cc28d | SIGNOFF OPEN | +0.010 / -0.154 ns | hold into u_interp.tbl_word; 25 clock pins at 210 ps; 10 slew and 2 capacitance pins | clk_dac 2.227 to 3.503 ns, skew 1.277 ns; clk_adc met (skew 0.438 ns) |

Run route-6 is the best result: setup and hold are met at every corner in both modes, and port_buffers, drc, lvs, equiv, gatesim, rtl, power (23.02 mW), ir and every layout and constraint check pass (runs/route-6.rst, runs/reports/signoff_route6.txt). What it closed against route-4/5: setup from -0.341 ns to +0.007 ns, by blocking the two gaps between SRAMs whose facing edges carry no pins (the worst path had run through one, and the repair on the global routes went from -1.15 to -0.28 ns); the 146 unbuffered ports, by a buffer at every switching port; the 345 ps of clock-pin slew on the ungated east tap, by putting every clock cell on a free site near its planned place (taps had moved up to 414 um in legalisation); capacitance misses from 11 to 1.

The later commits were made against route-6's four open items. Each fixed the item it aimed at, and route-9, the build of the current flow, shows the cost that is still open:

* clk_adc: the rest of clk_adc hangs on one tap for each band of 72 flops, fed from a buffer at the pin, and the ADC input branch follows the rest's latest flop. Route-7 passed sign-off's port-register check, and route-9 meets the clk_adc skew target (0.438 ns, branch 0.69 to 0.72 ns).
* The ECO splits clock buffers over the fanout limit, upsizes clock buffers whose sinks are slow, and buffers drivers from 270 fF on (commit 294517f). The fanout miss went (route-7). But on route-9 the routed clk_dac tree read 2.221 to 2.731 ns before the ECO and 2.221 to 3.183 ns after its first pass, all of the growth in the interpolator branch (runs/route-9.rst): the ECO's clock step is the first suspect, and it is the next thing to mend.
* Each ECO pass mends the electrical misses of the routes before it and its own reroute leaves a few new ones (route-7: two SRAM address pins over their slew limit, two capacitance pins).

`make signoff` of run route-6 took 6,776 s with 8 threads and other runs beside it; of route-4, from an empty build, 4,716 s.

RTL freeze: the RTL of commit 8cd7f8f, which carries the capture-phase change of the second review (doc/design_review.rst, R2-6 and P-1 to P-8). From here an RTL change needs a reason from a report, a review or a failing test.

Outline: die 1289.76 x 2056.32 um (2.652 mm2), core 1269.60 x 2033.64 um.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, slow corner with 5% OCV, functional mode | slack >= 0 | +0.007 ns, sign-off | route-6, 665ff1e |
| Hold, slow and fast corners | slack >= 0 | +0.021 ns, sign-off | route-6, 665ff1e |
| clk_dac insertion, SRAM clock pins included | 2.2 to 2.7 ns at the slow corner | 2.334 to 2.789 ns (interpolator flops 2.789 ns; every SRAM clock pin met) | route-6, 665ff1e |
| clk_dac skew, gated and ungated together | 0.6 ns, slow and fast | 0.461 / 0.227 ns | route-6, 665ff1e |
| clk_adc skew / insertion | 0.5 ns / 2.7 ns | 0.833 ns (missed) / 1.425 ns; route-9: 0.438 ns / 1.080 ns | route-6, 665ff1e; route-9, 56cc28d |
| clk_bb skew / insertion | 0.5 ns / 2.7 ns | 0.157 / 0.815 ns | route-6, 665ff1e |
| clk_dac flops behind clock gates | >= 90% | 92.3% (3,899 of 4,226) on the final database | route-6, 665ff1e |
| Starting / final utilization | 53% | 52.9% / 57.9% without fill | place-3, 2ce628b; route-6, 665ff1e |
| Static IR drop per rail | 2.5% | passes sign-off's ir at 23.02 mW | route-6, 665ff1e |
| Interpolator output to DAC port | fixed, <= 11 cycles | 10 cycles (scripts/latency.sh) | route-6, 665ff1e |
| Capture latency | 16 (S + 2) - FB_PHASE at every re-centre | all 16 clk_adc phases, 144 re-centres, 64 passes (scripts/capture_phase.sh) | 8cd7f8f |
| Adaptation pass | <= 2,048 cycles | 1,540 (bench figure adapt_cycles) | route-6, 665ff1e |
| Gaps inside a burst | 0 | 0 (bench figure burst_gap_cycles) | route-6, 665ff1e |
| Routing | no violation, no antenna | sign-off's routing and antenna checks pass | route-6, 665ff1e |
| DRC, LVS | clean | both pass (sign-off's drc and lvs) | route-6, 665ff1e |
| Scan shift | every chain | 8 chains shift through (scripts/scan_shift.py on the final database) | route-6, 665ff1e |
| Cells | about 32,000; ceiling 92,000 | 91,332 synthesized (43,753 without buffers) | route-6, 665ff1e |
| Outline | die area at most 2,660,000 um2 | 2,652,159 um2 | route-6, 665ff1e |

The cell count is above the plan because IHP SG13G2 has no full-adder cell, so each tap's complex multiplier takes about 7,000 cells (runs/synth-1.rst). PD_TAPS 2 was chosen as nearest 32,000. Coverage of the bench's ten runs is 100% of lines and 99.8% of branches, and the bench catches 27 of 30 drawn mutants and 16 of 20 in control logic (sign-off's coverage and mutant checks; no exclusion).

doc/integration.rst still gives the hand-off figures of run route-5 (pin places, which have not moved, insertion per pin, chains); the views of route-6 and later are not described there.

## Runs

| Class | Record |
|---|---|
| C1, estimate against extraction | runs/calib-2.rst |
| C2, setup round the SRAMs | runs/route-4a.rst, runs/route-4b.rst, runs/route-4.rst, runs/route-5.rst, runs/route-6a.rst, runs/route-6.rst |
| C3, electrical | runs/route-4.rst, runs/eco-3.rst, runs/route-6.rst, runs/route-7.rst, runs/route-9.rst |
| C4, clocks | runs/route-6.rst, runs/route-7.rst, runs/route-9.rst, runs/reports/clock_report_route6.txt, clock_report_route7.txt and clock_report_route9.txt |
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
