Relayout from RTL, runs relayout-2 and relayout-4-pd3
=====================================================

Five faults found at the ports of release 2.2 are mended in the RTL, and IQ_SWAP, which release 2.2 added to its routed databases by a functional ECO, is now synthesized from the RTL with them. Both levels were therefore laid out again from synthesis, once, with every change. Neither level is signed off. inbound_tx's sign-off of run relayout-2 ended SIGNOFF FAIL on the test_mode net's slew and an unlisted reset crossing. inbound_tx_pd3 is not laid out to the end: its routing stopped on nets across a macro column, which flow/route.tcl now handles, and its first timing ECO pass stopped on congestion in its incremental global route (run relayout-4-pd3), which is not yet mended.

What changed in the design
--------------------------

- The RTL, the model and both benches take eco/iq_swap.patch: CTRL bit 4 in csr, and burst_swap with the rail selection ahead of the DAC registers. The locked testbench is release 2.2's patched bench with the correlation window below, and both design files list its run iq_swap.
- adapt sums every lag over the same pairs, n from 31 to 511 - B (one flop, in_window). The interface specification, the plan, the model, its selftest and the vectors tests/cases/adapt_runs and adapt_noise follow (the adapt_noise tie is built on the new window).
- pd clears its sample line again at the first edge after adapt_update falls.
- servo drops an epoch taken while a table access waits (EPOCH_DROPPED, message kept), so a table access waits at most for the burst being sent and the one armed before it.
- bb_rx clears its clk_bb copy of rd_up with the clk_dac domain's reset, so bb_ready falls as that domain enters reset. The constraints bound the new clear like the other crossings (one clk_dac period, no removal check), and the stream FIFO's crossing entry names u_rst_dac.stage2 as a clear.
- reg_port cancels an access that rst_bb_n cut while it waited, and csr drops the waiting table access, so the host's next access is answered at once.

Tests of the faults
-------------------

Five faults were found at the ports of release 2.2 (commit b5b51ec). Each has a test in the extra bench, tests/survivor_tb.sv, which runs in sign-off's coverage and mutant checks at both levels and in CI (coverage at both levels, mutants at inbound_tx). Each test was run on the RTL before its mend (commit dc3eda3) through sign-off's own coverage runs, and failed there at the level named; each passes on the mended RTL at both levels.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Test
     - Fault and mend
     - Before the mend (dc3eda3)
     - After
   * - loopback_lag
     - Each lag summed from the first pair, so corr(l - 1) held one full-size term more than corr(l) and a mid-burst capture gave the lag one sample short. adapt sums every lag over pairs 31 to 511 - B (one flop, in_window), and the specification, the model, its selftest and the vectors follow.
     - both levels: ``ADAPT_LAG at CAP_OFFSET 920: 0x0011 reads 80000016, expected 80000017``, LOOP_DELAY 101 against a path of 116.9 sixteenths; at 487 lag 21 and LOOP_DELAY 85
     - lag 23, LOOP_DELAY 117 at both offsets
   * - gain_reads_after_pass
     - After a pass pd's sample line kept the valid bits of its last steps beyond entry 1, so at PD_TAPS 3 every access to gain table 2 read entry line_index[2] again into the read register. The line is also cleared at the first edge after adapt_update falls.
     - inbound_tx_pd3: ``G_2[18] after the pass: 0x2412 reads 03e70153, expected 011bff67``, 48 reads and read-backs with that word; inbound_tx passes (tap 1 is emptied by the one shift)
     - every read equals the table
   * - access_behind_bursts
     - A table access waited while bursts followed each other without bound, and the register port with it. An epoch taken while a table access waits is now dropped with EPOCH_DROPPED and its message kept.
     - both levels: ``no reg_ack for the read of 0x1003 in 1650 clk_bb cycles``
     - answered 22 clk_bb cycles inside the bound, CTRL = 0 then in 14
   * - stream_across_dac_reset
     - bb_ready came from the clk_dac side's up flag through two clk_bb flops, so words were taken for up to 3 clk_bb cycles after the clk_dac domain entered reset and flushed. The domain's reset now clears that copy at once.
     - both levels: ``trial 0, 12-cycle reset: 3 words taken while the clk_dac domain was in reset``; 33 of 386 words taken in reset, and words after short resets lost
     - no word taken in reset, every message after a reset framed
   * - access_after_cut_table_read
     - After rst_bb_n cut a waiting table access, the clk_dac side stayed busy until that access was performed, so the next request waited for the burst or the pass. reg_port cancels the cut access and csr drops it.
     - both levels: ``read of 0x0002, access 1 after rst_bb_n, answered after 1230 clk_bb cycles``; a cut write took place; a GAIN read answered 1,565 cycles after the burst with the pass's value
     - first read in 12 clk_bb cycles, the restarted GAIN read 13 to 20 cycles after the burst's last sample and ahead of the pass

The loopback test loads G_0 with 16384 and the other gain tables with 0, not every table at 16384: with unity at every tap the DAC output moves by half a sample per extra tap, and the true lag is then no longer 23 at PD_TAPS 3. A sixth test, queue_across_dac_reset, was added for a mutant that survived the mends (u_bb_rx.rd_up stuck at 1): a start word queued behind 40 epoch words must be discarded by a short rst_dac_n. With the mutant all 8 of its trials fail (``STATUS 00000100, 1 full halves``). It catches the mutant only because the framer takes an epoch every third clk_dac cycle, so that epochs queue in the input FIFO, which is not a rule of the interface specification.

The coverage check at inbound_tx_pd3 was shown to fail when gain_reads_after_pass fails: a scratch copy with pd.sv's clear as before the mend ended ``ERROR coverage ... run test=gain_reads_after_pass ... does not pass: BENCH FAIL (48 errors)``. CI now runs that check at inbound_tx_pd3.

Routing of inbound_tx_pd3
-------------------------

Run relayout-1-pd3 (commit 8c8efe3) stopped in its global route with 81 overflow, on three nets only:

.. code-block:: text

   Metal2          203507        126432           62.13%             0 /  1 / 27
   Metal4          504160        142945           28.35%             0 /  1 / 54
   Total          1691801        501465           29.64%             0 /  2 / 81
   [ERROR GRT-0116] Global routing finished with congestion.

Each of the three is a two-pin net from a repair buffer (place17493, place17496, place17497, buf_1) at the east end of the capture channel, below u_capture.u_ref, to one of u_interp.u_taps0's write-data registers (din_q[60], [57], [56]) 460 um to the north, above u_interp.u_taps1. Both SRAMs reach the core's east edge, so the only way between the two points runs west of u_taps1, about 700 um away. The buffers' input, u_reg_port.acc_wdata, also feeds the capture tables' write multiplexers in that corner, and placement buffered the branch to the interpolator channel there, on a Steiner wire straight across both SRAMs. The router widens a net's search box a little in each congestion iteration, and after 100 the three nets still crossed u_taps1 near x = 660 um, 60 to 80 um short of the way round. The placement estimate had shown the same crossing (54 overflow, two of these nets, x = 950 and 1150 um), which the flow does not stop on.

Two trials on the run's tree-stage database did not help: 300 congestion iterations had not converged at 142, and a region adjustment on Metal2 and Metal4 west of u_taps1 took capacity away instead of adding it (2,699 overflow). A third trial moved each buffer on an overflowing net beside its input's driver, u_reg_port's flops west of the channel, from where an L-shaped way north of x = 586 um and east through the interpolator channel is free, and the next global route ended with no overflow.

flow/route.tcl now lets the first global route finish with its overflow. When it leaves any, the buffers move and the design is routed again, and overflow after that stops the stage. inbound_tx's first global route leaves none, so its routing does not change (run relayout-2 repeats relayout-1's route report line for line). Run relayout-2-pd3 (c4692aa) moved only the buffers of the three overflowing nets, and two nets of the same kind (din_q[31] and [62], from place17489 and place17490) were left over capacity (54). Since 8d21825 every buffer whose loads each lie behind a macro on both L-shaped ways moves, when its input's driver has a free way to them: 13 at inbound_tx_pd3, all on acc_wdata's branches to u_taps0's write data.

A first start of relayout-2-pd3 at b6d1b90 ran on with 81 overflow: the test read the report's largest horizontal count in a cell, which the previous flow never needed because its global route stopped on any overflow. Commit c4692aa reads the total, and that start was stopped at its timing on the global routes (setup -5.468 ns on the crossing nets).

In run relayout-4-pd3 (commit 9145468) the first global route left the same 81 overflow, 14 buffers moved, and the second global route ended with none in 32 s (runs/reports/route_relayout4_pd3.txt). Detailed routing ended with 0 violations and 0 antenna nets after three passes. The timing on the global routes was far from met, setup -2.3 ns at the slow corner before repair and -1.046 ns after it, on u_pd's magnitude registers (u_pd.mag_half and mag_max), which placement spread from y = 1402 to 1833 um, across u_taps1. The first routed ECO pass brought its estimate to +0.135 ns, and then its incremental global route stopped:

.. code-block:: text

   repair   clk_dac  slow  setup    0.135 ns  hold    0.106 ns
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: eco.tcl, 982 GRT-0232

Which nets the repair left over capacity was not read, and the derivative is not laid out to the end. Its sign-off of record stays release 2.2's (run release-2.2-pd3).

inbound_tx: run relayout-2
--------------------------

Run relayout-1 (commit 8c8efe3) built inbound_tx through its three ECO passes and was stopped when flow/route.tcl changed. Run relayout-2 (commit c4692aa) reused every stage to the tree by content and routed again. Its route report equals relayout-1's line for line, and its three ECO passes handed on the same figures, which shows the new branch untaken when the first global route leaves no overflow:

.. code-block:: text

   handed on: routed setup 0.491 ns from -0.022 ns at the start, hold 0.048 ns from -0.022 ns
   handed on: routed setup 0.608 ns from 0.491 ns at the start, hold 0.056 ns from 0.048 ns
   handed on: routed setup 0.674 ns from 0.608 ns at the start, hold 0.049 ns from 0.056 ns

Later commits change flow/route.tcl only in that branch and in the procedures it calls, so a build at main's commit repeats relayout-2's routing. That build was not run. ``make signoff RUN=relayout-2 RELEASE=3.0 SIGNOFF_ARGS=--record`` ended with SIGNOFF FAIL (27 passed, 1,301 s), and the project's checks passed 12 of 12 (runs/reports/make_signoff_relayout2.txt, signoff_relayout2_failed.txt):

.. code-block:: text

   FAIL  electrical  slew/func/slow_1p08V_125C: 13 pins over; worst ANTENNA_189/A 2.675 ns (at most 2.507), u_cg_interp.u_cell/SCE 2.675 ns (at most 2.507)
   FAIL  crossings  unlisted/func: 2 crossings with no [[crossing]] entry: u_rst_dac.stage2 (clk_dac) to u_bb_rx.u_rd_up_bb.stage1 (clk_bb)

The 13 pins are every load of port_buf_test_mode_net, which the buf_2 port buffer at the south edge drives over the whole height of the die (eight clock gates' SCE pins, four gates and its diodes). The flow's own slow extraction of the final database reads the same 2.68 ns. The last ECO pass read no pin over the limit on the routes of the pass before it, and its detailed route gave the net two more antenna diodes (ANTENNA_189 and ANTENNA_190, 9 on the net after the second pass and 11 in the final database). The flow has no slew check after the last pass's routing, so nothing stopped the build. The mend is not made in this run.

The crossing is the clear added by the stream-port mend. The [[crossing]] entry of the stream FIFO's link levels named u_rst_dac.stage2 in gated_by, which the check does not take for a clear pin. signoff/inbound_tx.toml and inbound_tx_pd3.toml now list it as a reset crossing to u_bb_rx.u_rd_up_bb, and ``signoff run --only crossings`` on relayout-2's build passes it (``reset/u_rst_dac.stage2: 2 crossings``).

.. list-table:: inbound_tx, release 2.2 against run relayout-2 (sign-off's figures, slow corner unless named)
   :header-rows: 1

   * - Figure
     - release-2.2
     - relayout-2
   * - Setup, worst endpoint
     - +0.0136 ns (recovery)
     - +0.080 ns (MSB path, 1.0 ns bound)
   * - clk_dac data / recovery (flow's last pass)
     - +0.129 / +0.0136 ns
     - +0.674 / +0.935 ns
   * - Hold fast / slow
     - +0.065 / +0.220 ns
     - +0.067 / +0.211 ns
   * - Power / clock power
     - 17.50 / 6.42 mW
     - 17.48 / 6.37 mW
   * - IR drop, worse rail
     - 0.126% (VSS)
     - 0.138% (VSS)
   * - clk_dac insertion, skew slow / fast
     - 2.265 to 2.567 ns, 0.301 / 0.186 ns
     - 2.280 to 2.605 ns, 0.326 / 0.190 ns
   * - clk_adc skew slow / fast
     - 0.185 / 0.097 ns
     - 0.205 / 0.102 ns
   * - Gated clk_dac flops
     - 92.4% (3,979 of 4,308)
     - 92.4% (3,980 of 4,309)
   * - Cells (with buffers), registers
     - 44,296 (92,514)
     - 44,360 (92,645), 4,923
   * - Die
     - 1284.48 x 2048.76 um
     - 1284.96 x 2048.76 um
   * - Scan chains
     - 4,921 flops, chain 3 at 720
     - 4,922 flops, six clk_dac chains of 718
   * - Mutants caught, all / control
     - 27 / 18 of 30 / 20 (patched draw)
     - 27 / 17 of 30 / 20

The die is 0.48 um wider, since the floorplan sizes the core from the synthesized area, so the LEF, the pin positions and the straps of relayout-2 differ from release 2.2's and the integration notes' tables do not apply to it. The hand-off was collected and read back (READBACK PASS, 19 read), and its manifest names release 3.0, run relayout-2 and commit c4692aa. No release 3.0 is cut.

The mutant survivors at inbound_tx are those of release 2.1's list (u_rst_adc.stage1 stuck at 1, the two '!dac_up_adc' mutants, adapt_update stuck at 1 in adapt's step enable, u_msb_fall.q never reset), and one new one, 'adapt_update != update_seen' stuck at 0 in pd's line clear. At PD_TAPS 2 the line empties itself both after a pass and before the next, so that mutant changes nothing at the ports. gain_reads_after_pass catches it at PD_TAPS 3.

What went unchecked or stays weak
---------------------------------

- inbound_tx is not signed off (slew on the test_mode net), and inbound_tx_pd3 is not laid out to the end (the ECO's incremental global route).
- A build of inbound_tx at main's commit was not run. Its routing is argued to repeat relayout-2's, not shown.
- The table-access bound holds while no time_sync moves the armed burst. A time_sync about every 20 cycles that keeps re-timing an armed burst just ahead could still hold a table access back.
- The fall of bb_ready at a clk_dac reset is not aligned to clk_bb. The word offered at that edge may be taken and then discarded, and no test places a clk_bb edge there.
- The first-access bound after rst_bb_n (20 clk_bb cycles) and the window before rst_dac_n (4 clk_bb cycles) come from simulation with margin, not from a proof.
- The stricter antenna deck of the kit was not run on relayout-2's GDS.
