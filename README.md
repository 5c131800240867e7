# inbound_tx

inbound_tx is the inbound burst transmitter of a BeiDou two-way messaging terminal. It takes message words and outbound-epoch times of arrival from the receive baseband, spreads each message into QPSK chips at 4.08 Mcps, shapes them with a polyphase root-raised-cosine interpolator, corrects them with a memory-polynomial predistorter, and sends the burst to the DAC at 122.4 MHz, one complex sample per cycle, at the epoch plus the programmed response delay less the measured path delay, to a sixteenth of a sample. Between bursts an adaptation engine measures the loopback delay from captured reference and feedback samples and updates the predistorter's gain tables. The block is one level, implemented flat in IHP SG13G2 with seven SRAMs at PD_TAPS 2.

![Placed layout](doc/figures/place.png)

The picture is the placed design of run place-3 (commit 2ce628b): the interpolator SRAM pair and the framer SRAM in the north band, the capture pair at the east pin channel, and the two gain SRAMs in the south-east.

## Status

The RTL, the reference model, the testbench, the constraints of both modes and the flow through placement are in place. The design is not signed off: the clock tree, routing, GDS and the whole sign-off run are not done yet, and the open items are listed in signoff/pending. The design is one level, so its own timing is its flat timing.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, slow corner with 5% OCV, functional mode | slack >= 0 | +0.020 ns at placement, ideal clocks | place-3, 2ce628b |
| Setup, shift mode | slack >= 0 | 20.97 ns at placement | place-3, 2ce628b |
| Hold, slow and fast corners | slack >= 0 | not measured (no clock tree yet) | |
| clk_dac insertion, SRAM clock pins included | 2.2 to 2.7 ns | not built yet | |
| clk_dac skew | 0.6 ns | not built yet | |
| clk_adc, clk_bb skew / insertion | 0.5 ns / 2.7 ns | not built yet | |
| clk_dac flops behind clock gates | >= 90% | 92.3% (synthesized netlist) | synth-1, 1809db7 |
| Starting utilization | 53% | 52.9% | place-2, 160a2f8 |
| Static IR drop per rail | 2.5% | 0.56% VDD, 0.61% VSS (placement estimate, default activity) | place-3, 2ce628b |
| Interpolator output to DAC port | fixed, <= 11 cycles | 10 cycles (by design, checked by every burst of the bench at t1) | |
| Adaptation pass | <= 2,048 cycles | 1,540 (bench, one pass of the workload) | bench, ea7f43c |
| Cells | about 32,000 | 45,946 synthesized without buffers (place-2, 160a2f8), 51,755 placed (place-3, 2ce628b) | |

The cell count is above the plan because IHP SG13G2 has no full-adder cell, so each tap's complex multiplier takes about 7,000 cells (runs/synth-1.rst). PD_TAPS 2 was chosen as nearest to 32,000.

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, ImageMagick's convert, Python 3 with NumPy, and the IHP SG13G2 kit in $PDK_ROOT.

## Use

| Command | What it does |
|---|---|
| `make test` | The test command: sign-off's lock, design and bench checks, the flow through placement, the early sign-off on the placed database, the floorplan and scan-shift checks with their bad inputs, the model selftest and the four-state reset check. `.ci/run` calls it. |
| `make flow` | Synthesis, floorplan, scan, power grid and placement into build/flow, with the floorplan check. |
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
