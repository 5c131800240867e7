inbound_tx_pd3: first synthesis at PD_TAPS 3
============================================

Run pd3-synth-1 synthesized the RTL of commit d4bdf29 for the derivative inbound_tx_pd3 with the flow's settings (flat, ABC_AREA = 1, slow corner), by ``make synth LEVEL=inbound_tx_pd3`` at 8 threads into build/pd3, in 81 s. The package's guarded override took the define INBOUND_TX_PD_TAPS=3 from the make target; the same RTL without the define is inbound_tx at PD_TAPS 2.

Reports: runs/reports/synth_stat_pd3_synth1.txt (Yosys statistics), runs/reports/flops_pd3_synth1.txt (scripts/flop_report.tcl, flops by clock region with every ungated clk_dac flop by name).

.. list-table::
   :header-rows: 1

   * - Figure
     - pd3-synth-1 (PD_TAPS 3)
     - planned (PD_TAPS 3)
     - inbound_tx, same commit (PD_TAPS 2)
   * - Cells, with ABC buffers
     - 111,722
     -
     - 91,339
   * - sg13g2_buf cells
     - 57,946
     -
     - 47,546
   * - Cells without buffers
     - 53,776
     - about 54,000
     - 43,793
   * - SRAM instances
     - 8
     - 8
     - 7
   * - Flops
     - 5,547
     - 5,463 at the first synthesis of the plan
     - 4,840
   * - clk_dac flops behind a regional gate
     - 4,605 of 4,933 (93.4%)
     - 90% at least
     - 92.3% (release 1.2)
   * - Area, macros included
     - 2,141,082 um2
     -
     - 1,810,547 um2

The cell ceiling of the derivative's limits is 108,000 cells, counted at sign-off on the final netlist; the floorplan stage removes the ABC buffers first (56,435 cells with the tie cells that the tie fanout repair adds, of which 0 buffers).

Flops by clock region
---------------------

.. list-table::
   :header-rows: 1

   * - Region
     - Flops
   * - clk_dac via cg_tap[0] (tap 0)
     - 1,051
   * - clk_dac via cg_tap[1] (tap 1)
     - 628
   * - clk_dac via cg_tap[2] (tap 2, new at PD_TAPS 3)
     - 628
   * - clk_dac via u_cg_adapt
     - 1,091
   * - clk_dac via u_cg_interp
     - 548
   * - clk_dac via u_cg_framer
     - 283
   * - clk_dac via u_cg_capture
     - 231
   * - clk_dac via u_cg_reg
     - 87
   * - clk_dac via u_cg_fb
     - 58
   * - clk_dac ungated
     - 328
   * - clk_adc ungated
     - 226
   * - clk_bb ungated
     - 388

Tap 0 holds the shared front (magnitude, index and the sample line) beside its multiplier, so it is larger than taps 1 and 2, which are equal. The third tap adds 628 gated flops and no ungated one, so the gated share rises from 92.3% to 93.4%. The ungated clk_dac flops are those of inbound_tx (the csr read-write fields, the servo's schedule counters, the DAC port, the synchronizers and the gate enables), listed by name in the flop report.

Checks of this synthesis
------------------------

- scripts/check_taps.sh 3 on build/pd3/1_synth.v: 8 SRAM instances, the gain SRAMs of taps 0, 1 and 2, none for tap 3 (TAPS PASS together with the bench logs of the function run below). On inbound_tx's netlist the same check with 3 fails ("7 SRAM instances ..., 8 expected at PD_TAPS 3"), which the project's test command runs as step taps_bad.
- inbound_tx's netlist from the same commit: scripts/netlist_sum.sh gives 3329f67e8a21e2d533e1aa7824f1ff36b225331a80fc69946e517af2f1ef512a, the sum of release 1.2's netlist (build/flow/1_synth.v of run release-1.2). The sum leaves out Yosys's source-location attributes, which name the checkout's folder; the raw files differ only in those. The test command compares it as step netlist_release12.

Function at PD_TAPS 3
---------------------

``signoff run signoff/inbound_tx_pd3.toml --only lock,design,bench,coverage,mutants`` with its own --out: lock 3 of 3, design 14 of 14, bench 15 of 15 (43 s), coverage 3 of 3, mutants 2 of 2 (162 s); SIGNOFF PARTIAL, as --only gives. Every bench log reports "PD_TAPS 3" from the ID register. Figures: bench_adapt_cycles 1572 (goal 2048 at most), bench_burst_gap_cycles 0 (goal 0), bench_cycles 142,480.

Survivors of the mutant draw, within the bars and listed here as the bench's open weaknesses at PD_TAPS 3 (the bench is locked, so no test was added):

- servo.sv:240, adapt_start stuck at 0 in the pass demand;
- sync_cell.sv:32, u_adc_port.u_msb_fall.q never reset;
- reset_sync.sv:21, u_rst_adc.stage1 stuck at 1;
- adc_port.sv:84, dac_up_adc inverted, and the same condition stuck at 1;
- adapt.sv:357, adapt_update stuck at 1 in the step;
- reg_port.sv:86, start inverted as the write data's load condition;
- pd.sv:189, the tap decode 'gain_tap == 2'(m)' stuck at 1 in tap 2's table request.

The project's own checks at PD_TAPS 3, each with DESIGN_JSON=design_pd3.json (the scripts print the define they compile with):

- scripts/latency.sh: LATENCY PASS 10 cycles, at f = 0, 5 and 12 (DR-11: the latency stays 10 cycles);
- scripts/fourstate.sh: FOURSTATE PASS;
- scripts/capture_phase.sh: CAPTURE PHASE PASS, 16 phases, 144 re-centres, 64 passes, 0 failed.

The scan shift check runs on the final netlist in the routed run (runs/pd3-route-1.rst).

Not checked here: gate-level simulation, equivalence and the rest of sign-off (run in pd3-route-1); the netlist was not compared with the plan's first synthesis of PD_TAPS 3 (synth-1, an older RTL), only counted.
