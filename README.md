# inbound_tx

inbound_tx is the inbound burst transmitter of a BeiDou two-way messaging terminal. It takes message words and outbound-epoch times of arrival from the receive baseband, spreads each message into QPSK chips at 4.08 Mcps, shapes them with a polyphase root-raised-cosine interpolator, corrects them with a memory-polynomial predistorter, and sends the burst to the DAC at 122.4 MHz, one complex sample per cycle, at the epoch plus the programmed response delay less the measured path delay, to a sixteenth of a sample. Between bursts an adaptation engine measures the loopback delay from captured reference and feedback samples and updates the predistorter's gain tables. The block is one level, implemented flat in IHP SG13G2 with seven SRAMs at PD_TAPS 2.

![Placed layout](doc/figures/place.png)

The picture is the placed design of run place-3 (commit 2ce628b): the interpolator SRAM pair and the framer SRAM in the north band, the capture pair at the east pin channel, and the two gain SRAMs in the south-east.

## Status

The RTL, the reference model, the testbench, the constraints of both modes and the flow to GDS are in place. The design is not signed off. The routed design (runs route-1 and route-2) routes clean and passes sign-off's placement, macro, grid, routing, antenna, structure, crossing, parasitics, corner and constraint checks, but its clock tree, balanced against placement parasitics, spreads to 1.118 ns of clk_dac skew once extracted, which costs setup and hold; the timing ECO stage on the routed database does not run yet (it stops with a crash in OpenROAD), and DRC, LVS, equivalence, gate-level simulation and power have not been run on the GDS. Every open item stands in signoff/pending with its figure. The design is one level, so its own timing is its flat timing.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, slow corner with 5% OCV, functional mode | slack >= 0 | +0.020 ns placed (ideal clocks); -1.162 ns routed, sign-off's extraction | place-3, 2ce628b; route-2, b853dd8 |
| Setup, shift mode | slack >= 0 | +21.2 ns routed | route-1, 5ddb887 |
| Hold, slow and fast corners | slack >= 0 | -0.261 ns slow, -0.099 ns fast, routed | route-2, b853dd8 |
| clk_dac insertion, SRAM clock pins included | 2.2 to 2.7 ns at the slow corner | 2.227 to 2.578 ns at the tree stage; 2.020 to 3.138 ns routed and extracted | route-2, b853dd8 |
| clk_dac skew | 0.6 ns, slow and fast | 0.350 / 0.271 ns at the tree stage; 1.118 / 0.575 ns routed | route-2, b853dd8 |
| clk_adc skew / insertion | 0.5 ns / 2.7 ns | 0.179 / 0.731 ns at the tree stage; 0.838 / 1.019 ns routed | route-2, b853dd8 |
| clk_bb skew / insertion | 0.5 ns / 2.7 ns | 0.103 / 0.824 ns routed | route-2, b853dd8 |
| clk_dac flops behind clock gates | >= 90% | 92.3% (3,881 of 4,204) on the routed database | route-1, 5ddb887 |
| Starting utilization | 53% | 52.9% | place-3, 2ce628b |
| Static IR drop per rail | 2.5% | 0.56% VDD, 0.61% VSS (placement estimate, default activity); sign-off not run | place-3, 2ce628b |
| Interpolator output to DAC port | fixed, <= 11 cycles | 10 cycles at three phase offsets, first sample on time (scripts/latency.sh) | 2ce628b |
| Adaptation pass | <= 2,048 cycles | 1,540 (bench figure adapt_cycles) | bench, 2ce628b |
| Gaps inside a burst | 0 | 0 (bench figure burst_gap_cycles) | bench, 2ce628b |
| Routing | no violation, no antenna | 0 and 0; sign-off's routing and antenna checks pass | route-2, b853dd8 |
| DRC, LVS | clean | not run | |
| Cells | about 32,000 | 45,946 synthesized without buffers, 54,261 routed | place-2, 160a2f8; route-2, b853dd8 |
| Outline | | die 1289.76 x 2056.32 um, core 1269.60 x 2033.64 um | place-3, 2ce628b |

The cell count is above the plan because IHP SG13G2 has no full-adder cell, so each tap's complex multiplier takes about 7,000 cells (runs/synth-1.rst). PD_TAPS 2 was chosen as nearest to 32,000. Coverage of the bench's ten runs is 100% of lines and 99.8% of branches (sign-off's coverage check, bars 90%), and the bench catches the drawn mutants to sign-off's bars (both on the bench of commit 93227ee); coverage joins CI at the RTL freeze, which has not been declared.

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, ImageMagick's convert, Python 3 with NumPy, and the IHP SG13G2 kit in $PDK_ROOT.

## Use

| Command | What it does |
|---|---|
| `make test` | The test command: sign-off's lock, design, bench and mutant checks, the flow through placement, the early sign-off on the placed database, the floorplan, gated-share, scan-shift and latency checks with their bad inputs, the model selftest and the four-state reset check. `.ci/run` calls it. |
| `make flow` | Synthesis, floorplan, scan, power grid and placement into build/flow, with the floorplan check. |
| `make views` | Clock tree, routing, fill, GDS and the hand-off views (LEF, SPEF, Liberty at three corners, SDC of both modes). |
| `make signoff` | Everything to GDS, then the whole sign-off and the project's own checks (scripts/signoff.sh); only SIGNOFF PASS signs off. |
| `make clock_report` | The per-region clock report of the tree. |
| `make flop_report` | Clock-gated flop share by region of the synthesized netlist. |
| `scripts/scan_shift.py` | Scan shift simulation through every chain of the placed database. |
| `scripts/fourstate.sh` | Four-state Icarus simulation: no control output unknown after reset. |
| `python3 model/gen_vectors.py` | Regenerates the test vectors in tests/cases from the reference model. |

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | plan (specification, floorplan and clocking), interface, design review, integration notes |
| rtl/ | SystemVerilog, one module a file |
| tb/ | top-level testbench, four-state and scan-shift benches |
| model/ | bit-exact reference model and vector generator |
| tests/cases/ | vectors and bad inputs written by the project |
| constraints/ | func.sdc and shift.sdc |
| flow/ | ORFS synthesis configuration and the Tcl stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | table of runs and a record of each run that decided something |
