ECO iq_swap, recorded at both levels
====================================

Runs eco-iq-swap-record and eco-iq-swap-record-pd3 took the ECO iq_swap at commit a99a4b3 through ``make iq_swap_signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` and ``make iq_swap_signoff_pd3 NUM_CORES=8 SIGNOFF_ARGS=--record``, side by side, in a checkout whose build/flow and build/pd3 were the build folders of runs release-2.1 and release-2.1-pd3 (release 2.1, commit 547b22d, sign-off passed with the record compared). Only the ECO's stages ran: the patched copy, the reference synthesis, the edit, GDS, views, clock report, hand-off with its read-back, and the sign-off with the project's checks. Both ended SIGNOFF PASS, and their figures are in runs/signoff.csv. This is not release 2.2, which is built from empty folders in one sequence; the figures below are the ECO's on release 2.1's databases, and the release is to compare them.

.. code-block:: text

   SIGNOFF PASS inbound_tx_iq_swap: 30 passed; not applicable: rebuilt, levels, faults, record
   15 passed, 0 failed   (project checks, inbound_tx)
   SIGNOFF PASS inbound_tx_pd3_iq_swap: 30 passed; not applicable: rebuilt, levels, faults, record
   16 passed, 0 failed   (project checks, inbound_tx_pd3, with taps)
   READBACK PASS: 19 read   (each level's ECO hand-off, scan_chains.txt traced from the ECO database)

With the figures recorded, ``signoff run signoff/inbound_tx_iq_swap.toml --release`` and the same for inbound_tx_pd3_iq_swap ran on the same builds, with runs/signoff.csv holding the new rows and signoff/pending empty, and both ended SIGNOFF PASS, 31 passed, the record compared 18 of 18 (runs/reports/release_check_eco_iq_swap*.txt). The mutant row was added to signoff/pending after them.

The outputs are in runs/reports: make_signoff_eco_iq_swap*.txt (sign-off and project checks), iq_swap_eco_iq_swap*.txt (the edit's own report, with every added cell and the neighbours that the router moved), clock_report_eco_iq_swap*.txt, readback_eco_iq_swap*.txt, manifest_eco_iq_swap*.txt and named_paths_eco_iq_swap*.txt. The named paths of release 2.1's databases with the same groups are in named_paths_release21*_eco_groups.txt.

The edit
--------

.. list-table::
   :header-rows: 1

   * - Item
     - inbound_tx
     - inbound_tx_pd3
   * - CTRL write strobe, read select, read data bit 4
     - _046746_ (active low), _046743_, _084843_ into _171829_/A1
     - _091153_ (active low), _082492_, _082419_ into _171192_/B
   * - CTRL bit 4's clock leaf
     - eco_iq_swap_clock_1 (buf_4) on clkpad_7_eco_8_net17171, beside ctrl[3]'s leaf
     - eco_iq_swap_clock_1 (buf_4) on clkbuf_own_1_728_clk, 65 um from the flop
   * - burst_swap's clock leaf
     - eco_iq_swap_clock_2 (buf_2) on tap_ungated_east_clk
     - eco_iq_swap_clock_2 (buf_4) on pad_237_clk
   * - chains lengthened
     - chain 3, 718 to 720 flops
     - chains 2 and 3, 842 to 843 flops each
   * - cells added by the script (repair buffers, antenna diodes)
     - 45 (fanout17371 buf_1; five sg13g2_antennanp after the first route left two nets over the antenna ratio)
     - 41 (fanout21258 and fanout21259, both buf_1)
   * - fill cells taken out and put back
     - 430 and 381
     - 397 and 346
   * - nets whose pins changed, neighbours whose routes changed
     - 81 and 46
     - 83 and 46

fanout21259 stands at (743.5, 302.4) um, far south of both csr and the DAC port, where repair_design put it on the placement estimate; it routed and meets every limit, but its place was not studied.

Against release 2.1
-------------------

Sign-off's figures and reports of runs release-2.1 and release-2.1-pd3 against this run's. Slack at the slow corner unless named; power at sign-off's workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - inbound_tx, release 2.1
     - inbound_tx, ECO
     - inbound_tx_pd3, release 2.1
     - inbound_tx_pd3, ECO
   * - worst setup (data paths), ns
     - +0.0889
     - +0.0829
     - +0.0877
     - +0.0846
   * - recovery, ns
     - +0.0148
     - +0.0136
     - +0.8399
     - +0.8356
   * - hold, fast / slow, ns
     - +0.0653 / +0.2201
     - +0.0652 / +0.2195
     - +0.0543 / +0.2036
     - +0.0543 / +0.2034
   * - power / clock power, mW
     - 17.467 / 6.407
     - 17.498 / 6.423
     - 18.063 / 6.323
     - 18.095 / 6.343
   * - clk_dac insertion slow, skew slow / fast, ns
     - 2.260 to 2.561, 0.301 / 0.186
     - 2.265 to 2.567, 0.301 / 0.186
     - 2.248 to 2.556, 0.308 / 0.138
     - 2.251 to 2.578, 0.327 / 0.138
   * - clk_adc insertion slow, skew slow / fast, ns
     - 0.537 to 0.721, 0.184 / 0.097
     - 0.536 to 0.721, 0.185 / 0.097
     - 0.533 to 0.715, 0.183 / 0.094
     - 0.533 to 0.716, 0.183 / 0.094
   * - clk_bb insertion slow, skew slow / fast, ns
     - 0.578 to 0.702, 0.123 / 0.056
     - unchanged
     - 0.588 to 0.603, 0.015 / 0.015
     - unchanged
   * - clk_dac flops behind clock gates
     - 3,979 of 4,306 (92.4%)
     - 3,979 of 4,308 (92.4%)
     - 4,724 of 5,052 (93.5%)
     - 4,724 of 5,054 (93.5%)
   * - placed cells, cell area um2
     - 53,765, 765,733
     - 53,810, 766,511
     - 66,846, 922,882
     - 66,887, 923,646
   * - register read, acc_addr to answer_rdata
     - +1.627
     - +1.626
     - +1.117
     - +1.114
   * - register read of bit 4
     - +2.150
     - +1.992
     - +1.317
     - +1.314
   * - DAC port registers, DAC port outputs
     - +4.276, +3.209
     - +3.758, +3.201
     - +4.444, +3.247
     - +4.430, +3.209
   * - CTRL bit 4 in / out, burst_swap in / out
     - none
     - +2.928 / +5.421, +3.912 / +6.329
     - none
     - +2.167 / +4.625, +4.832 / +6.281

.. list-table:: [frozen] figures against the ECO's targets
   :header-rows: 1

   * - Figure
     - Target
     - inbound_tx
     - inbound_tx_pd3
   * - cells_added
     - at most 44
     - 40
     - 41
   * - cells_removed, cells_resized, cells_moved
     - 0 each
     - 0, 0, 0
     - 0, 0, 0
   * - nets_rerouted
     - at most 160
     - 137
     - 130

Sign-off's cells_added at inbound_tx (40) leaves out the five antenna diodes that the script counts (45).

inbound_tx's recovery margin stays met at +0.0136 ns, 0.0012 ns under release 2.1's. The path is the same (u_rst_dac.stage2 to u_pd.tap[1].u_tap.prod_q_high[2]). The ECO's routes raised the capacitance of the clk_dac input trunk, which moves launch and capture alike, and put a pin and a short wire on tap_ungated_east_clk, the parent of u_rst_dac.stage2's leaf; runs/eco-iq-swap.rst shows the two placements of the leaf buffer that took it to -0.011 and -0.0004 ns. inbound_tx_pd3's clk_dac skew at the slow corner rose from 0.308 to 0.327 ns, under the 0.6 ns target, with its latest sink at 2.578 ns.

Mutants
-------

Sign-off's mutant check passed at both levels. At inbound_tx it caught 27 of 30 drawn mutants against release 2.1's 28 of 30, and 18 of 20 in control logic as before. The mutant that moved is the same in both draws, ``u_adc_port.u_msb_fall.q is never reset``: release 2.1's draw set it aside, and the patched design's draw leaves it a survivor. At inbound_tx_pd3 the same mutant went the other way (a survivor in release 2.1's draw, set aside in the ECO's), so that level caught 28 of 30 against 27 of 30. No test was added for it, and the fall at inbound_tx is listed in signoff/pending. The one mutant of the new logic in the draw (a bit of the dac_q multiplexer) was caught, and 12 of 14 mutants of the new logic made by hand in a scratch copy were caught by the patched bench; the two left are burst_swap's reset value and its lost reset, which its reload in the first idle cycle after reset hides at the ports, and sign-off's equivalence and rtl checks compare that reset.

Stricter antenna deck
---------------------

Sign-off's antenna check passed at both levels. The stricter copy of the kit's antenna deck that sign-off's notes on closing give for ihp-sg13g2 was run in KLayout on the ECO's GDS and on release 2.1's. It counts cumulative ratios over the limit of 200 at these gates:

.. list-table::
   :header-rows: 1

   * - Level
     - release 2.1
     - ECO
   * - inbound_tx
     - 6 gates: two at 249.8 (1071.1, 917 to 920 um) and four at 211.5 to 211.9 (886.9, 1525 to 1890 um)
     - the same 6, and 4 more at 200.7 to 201.7 (1262.7 to 1263.6, 1006 to 1009 um), the inputs of eco_iq_swap_clock_2 on tap_ungated_east_clk
   * - inbound_tx_pd3
     - 2 gates at 202.6 (786.3, 195 um)
     - the same 2

The ECO's four stand under the ratio of 220 that those notes let stand. Release 2.1's two gates at 249.8 at inbound_tx stand above it; they were not known before this run and are not the ECO's. A diode on tap_ungated_east_clk would load the parent of u_rst_dac.stage2's leaf again, so none was added.

Release 2.1 unchanged
---------------------

At commit ae34648, in the same checkout, ``make -n clock_report`` and ``make -n LEVEL=inbound_tx_pd3 clock_report`` find every stage of release 2.1 from synthesis to the clock report (17 at each level) unchanged by content and reused, so the ECO's commits leave release 2.1's build as it was. ``make -n iq_swap_views`` runs the ECO's edit again, since flow/iq_swap.tcl's comments changed after a99a4b3.

Not checked
-----------

- The ECO ran on release 2.1's databases from an earlier build, not on a database built from empty folders with the ECO's commit; that is release 2.2's sequence.
- The ECO database's hand-off views were read back, but no top has read them.
