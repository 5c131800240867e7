ECO iq_swap on release 2.1's databases
======================================

Runs eco-iq-swap-1 to eco-iq-swap-4 took the ECO iq_swap (flow/iq_swap.tcl) through ``make iq_swap_signoff`` and ``make iq_swap_signoff_pd3`` at 6 threads, in a checkout whose build/flow and build/pd3 were the release 2.1 build folders of runs release-2.1 and release-2.1-pd3 (commit 547b22d, sign-off passed with the record compared). Only the ECO's own stages ran. The patch held the RTL alone until run eco-iq-swap-4, so the bench's run registers failed in each of them, as the locked bench does on the changed register (E-6): ``read 0x0001 CAP_EN only: 00000014, expected 00000004``. Each run ended there or earlier, and the table gives what each one decided.

.. list-table::
   :header-rows: 1

   * - Run, commit
     - What it showed
     - What followed
   * - eco-iq-swap-1, e2fdcd6
     - The edit found its nets at both levels and routed clean (79 and 81 nets whose pins changed, 206 and 254 s). The hand-off's read-back failed on 28 drivers partly unannotated, each a new net named as its cell. At inbound_tx_pd3 the clock report missed clk_dac: burst_swap hung on pad_82_clk, u_cg_capture's trunk, at 1.506 ns (insertion 1.506 to 2.642 ns, skew 1.137 ns), since a clock gate is sequential too.
     - 7a898b9: nets take their driver's name with _out; clock, reset and scan-enable nets come only from nets that drive scan flops alone.
   * - eco-iq-swap-2, 7a898b9 to 4ab67de
     - Every ungated clk_dac leaf held eight sinks but the DAC port's (seven), so CTRL bit 4 found no leaf. With a leaf buffer of its own, inbound_tx routed, but sign-off's equivalence failed on u_dac_port.burst_swap's reset and next state: its RESET_B had gone to a tie cell's net, since a net whose buffers lead to a gate counted as sourceless. Recovery read -0.011 ns (release 2.1: +0.015 ns) from u_rst_dac.stage2 to u_pd.tap[1].u_tap.prod_q_high[2]: burst_swap on the DAC port's leaf, which also clocks u_rst_dac.stage2, took that leaf from 0.2063 to 0.2206 ns.
     - A net's source is the port, flop or gate behind its buffers with the parity of its inverters; a leaf that clocks a reset synchronizer takes no new flop; leaf buffers take names of their own.
   * - eco-iq-swap-3, e15a61e
     - Equivalence, frozen and crossings passed at both levels. Recovery read -0.0004 ns: the new leaf buffer for burst_swap stood beside its neighbour leaf, and its wire added 13.8 fF to tap_ungated_east_clk, the parent of u_rst_dac.stage2's leaf (0.1271 to 0.1350 ns there, 0.2063 to 0.2116 ns at the leaf).
     - The leaf buffer stands beside its parent's driver.
   * - eco-iq-swap-4, 4114246 (inbound_tx only)
     - inbound_tx: slack, equivalence and frozen passed, recovery +0.0136 ns.
     - The patch took its benches (a99a4b3), and the figures were recorded at 8 threads.

The launch of u_rst_dac.stage2 at sign-off's slow corner, release 2.1 against run eco-iq-swap-3 (ns; the clock path up to trunk_east_0 is shared with the capture and moves both):

.. list-table::
   :header-rows: 1

   * - Point
     - release-2.1
     - eco-iq-swap-3
   * - trunk_east_0/X
     - 0.4298
     - 0.4426
   * - pad_314/X (the ungated east pad chain)
     - 2.1765
     - 2.1915
   * - tap_ungated_east/X (load 39.4 and 53.2 fF)
     - 2.3036
     - 2.3266
   * - clkbuf_own_0_578/X
     - 2.5098
     - 2.5382
   * - recovery slack
     - +0.0148
     - -0.0004

The detailed router changed the wires of 31 (inbound_tx) and 35 (inbound_tx_pd3) nets besides those whose pins changed, among them clock leaves of clk_adc and the clk_dac trunk tap_ungated_east_clk, and the new wires beside the clk_dac input trunk raised its capacitance (trunk_delay_1's net from 23.2 to 25.4 fF). The neighbours are listed in reports/iq_swap.txt of each ECO build.

Not checked in these runs: the patched bench on the ECO netlists (it came with a99a4b3), and DRC and LVS after run eco-iq-swap-2.
