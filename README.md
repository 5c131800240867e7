# inbound_tx

inbound_tx is the inbound burst transmitter of a BeiDou two-way messaging terminal. It takes message words and outbound-epoch times of arrival from the receive baseband, spreads each message into QPSK chips at 4.08 Mcps, shapes them with a polyphase root-raised-cosine interpolator, corrects them with a memory-polynomial predistorter, and sends the burst to the DAC at 122.4 MHz, one complex sample per cycle, at the epoch plus the programmed response delay less the measured path delay, to a sixteenth of a sample. Between bursts an adaptation engine measures the loopback delay from captured reference and feedback samples and updates the predistorter's gain tables. The block is one level, implemented flat in IHP SG13G2 with seven SRAMs at PD_TAPS 2.

![Routed layout, run route-3](doc/figures/route.png)

## Status

The RTL, the reference model, the testbench, the constraints of both modes and the flow to GDS are in place. The design is not signed off. Run route-3 (flow of commit 9133bc8, RTL of 2ce628b) routes clean and passes sign-off's placement, size, structure, crossing, macro, grid, routing, antenna, parasitics, corner, sdc, constrained and exception checks; it misses setup by 1.494 ns on one interpolator carry chain that runs round u_taps1, hold by 0.024 ns on one SRAM input, the electrical limits on 113 slew and 56 capacitance pins, the clock pin slew at the typical corner on 12 pins, and clk_dac insertion by 0.096 ns at one SRAM clock pin. clk_dac skew after extraction is 0.567 ns slow and 0.321 ns fast, inside the 0.6 ns target. The timing ECO stage on the routed database runs, but its detailed route leaves five violations, so it is kept out of the chain to GDS. The whole sign-off run on route-3's database and GDS ends SIGNOFF OPEN: it passes drc (the kit's KLayout deck), lvs, equiv, gatesim, rtl, power (21.04 mW), ir (0.127% drop), bench, coverage, mutants and every layout and constraint check, and fails only slack, clocks and electrical, each listed in signoff/pending with its figure (runs/reports/signoff_whole_route3.txt; figures recorded in runs/signoff.csv). The project's own checks on the final database pass the gated share (92.3%), the floorplan and final utilization, the scan shift through all eight chains of the final netlist, the latency and the four-state check, and miss the clock report (listed as clock_report in signoff/pending).

`make signoff` from a clean checkout of the flow took 2,947 s of stages with 8 threads (about 49 minutes): synthesis to routing 1,421 s, fill, GDS, views and clock report 301 s, the whole sign-off run and the project's own checks 1,225 s. It ran in two parts on one checkout, because the ECO stage was taken out of the chain to GDS between them; the stages before it did not change. The design is one level, so its own timing is its flat timing.

RTL freeze: the RTL of commit 2ce628b (rtl/ is unchanged since). From here an RTL change needs a reason from a report, a review or a failing test; the setup miss of route-3 is such a reason if floorplan work does not close it.

Outline: die 1289.76 x 2056.32 um (2.652 mm2), core 1269.60 x 2033.64 um (run route-3).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, slow corner with 5% OCV, functional mode | slack >= 0 | -1.494 ns routed, sign-off's extraction (33 endpoints); +0.020 ns placed (ideal clocks) | route-3, 9133bc8 |
| Setup, shift mode | slack >= 0 | +3.803 ns at the slow corner, routed | route-3, 9133bc8 |
| Hold, slow and fast corners | slack >= 0 | -0.024 ns slow, -0.021 ns fast (1 and 3 endpoints) | route-3, 9133bc8 |
| clk_dac insertion, SRAM clock pins included | 2.2 to 2.7 ns at the slow corner | 2.229 to 2.796 ns routed and extracted (u_taps1 A_CLK 2.796 ns) | route-3, 9133bc8 |
| clk_dac skew | 0.6 ns, slow and fast | 0.567 / 0.321 ns routed and extracted | route-3, 9133bc8 |
| clk_adc skew / insertion | 0.5 ns / 2.7 ns | 0.286 / 1.093 ns; ADC input branch 0.806 to 0.898 ns against 0.45 to 0.75 ns | route-3, 9133bc8 |
| clk_bb skew / insertion | 0.5 ns / 2.7 ns | 0.087 / 0.891 ns | route-3, 9133bc8 |
| clk_dac flops behind clock gates | >= 90% | 92.3% (3,881 of 4,204) on the final database | route-3, 9133bc8 |
| Starting / final utilization | 53% | 52.9% / 57.2% without fill | place-3, 2ce628b; route-3, 9133bc8 |
| Static IR drop per rail | 2.5% | 0.127% (1.5 mV) at the workload's power of 21.04 mW, sign-off's ir | route-3, 9133bc8 |
| Interpolator output to DAC port | fixed, <= 11 cycles | 10 cycles at three phase offsets, first sample on time (scripts/latency.sh) | 2ce628b |
| Adaptation pass | <= 2,048 cycles | 1,540 (bench figure adapt_cycles) | bench, 2ce628b |
| Gaps inside a burst | 0 | 0 (bench figure burst_gap_cycles) | bench, 2ce628b |
| Routing | no violation, no antenna | 0 and 0; sign-off's routing and antenna checks pass | route-3, 9133bc8 |
| DRC, LVS | clean | both pass on route-3's GDS (sign-off's drc and lvs in the whole run) | route-3, 9133bc8 |
| Cells | about 32,000 | 45,946 synthesized without buffers, 54,495 routed (807,120 um2) | place-2, 160a2f8; route-3, 9133bc8 |
| Outline | | die 1289.76 x 2056.32 um, core 1269.60 x 2033.64 um | route-3, 9133bc8 |

The cell count is above the plan because IHP SG13G2 has no full-adder cell, so each tap's complex multiplier takes about 7,000 cells (runs/synth-1.rst). PD_TAPS 2 was chosen as nearest 32,000. Coverage of the bench's ten runs is 100% of lines and 99.8% of branches (sign-off's coverage check, bars 90%; no exclusion), and the bench catches the drawn mutants to sign-off's bars (both on the bench of commit 93227ee). Coverage is part of the test command.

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
