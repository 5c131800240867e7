Release 2.2
===========

Release 2.2 is release 2.1 with the ECO iq_swap at both levels: CTRL bit 4, IQ_SWAP, which sends a burst with dac_i and dac_q exchanged (doc/interface.rst, register map of release 2.2). Each level's release 2.1 database is edited by flow/iq_swap.tcl, and the RTL, model and bench changes stand in eco/iq_swap.patch, which make applies to a copy. Both levels come from commit 2ffed6f, built from empty folders in one sequence at 8 threads, and every step ended SIGNOFF PASS with its record compared.

How it was built
----------------

Two fresh clones of commit 2ffed6f were laid beside the locked limits, each with build/ linked to an empty folder, and ran side by side on the 15-core machine at 8 threads. Neither checkout moved between commits. Each ran three commands in a row:

- run release-2.2 (inbound_tx): ``make signoff RUN=release-2.2 RELEASE=2.1 NUM_CORES=8``, then ``make iq_swap_signoff RUN=release-2.2 RELEASE=2.2 NUM_CORES=8``, then ``signoff run signoff/inbound_tx_iq_swap.toml --release --out build/signoff/release_iq_swap``;
- run release-2.2-pd3 (inbound_tx_pd3): ``make signoff_pd3 RUN=release-2.2-pd3 RELEASE=2.1 NUM_CORES=8``, then ``make iq_swap_signoff_pd3 RUN=release-2.2-pd3 RELEASE=2.2 NUM_CORES=8``, then ``signoff run signoff/inbound_tx_pd3_iq_swap.toml --release --out build/signoff/release_pd3_iq_swap``.

The first command builds release 2.1 from synthesis to its hand-off and signs it off against release 2.1's record. The ECO target refuses to start unless that sign-off passed with the record compared and is newer than the final database. It then applies the patch, synthesizes the patched RTL as the reference netlist, edits the database, writes GDS, views, clock report and hand-off, reads the hand-off back and signs off the ECO against the figures of runs eco-iq-swap-record and eco-iq-swap-record-pd3.

.. list-table:: Wall time (s)
   :header-rows: 1

   * - Step
     - inbound_tx
     - inbound_tx_pd3
   * - release 2.1, from the empty folder to the end of make's sign-off
     - 6,229
     - 7,004
   * - of which sign-off with the project's checks
     - 1,349
     - 1,695
   * - ECO, from the patch to the end of its sign-off
     - 2,691
     - 3,004
   * - of which the edit (flow/iq_swap.tcl)
     - 592
     - 485
   * - of which sign-off with the project's checks
     - 1,623
     - 1,923
   * - ``--release``
     - 564
     - 606

Verdicts
--------

.. code-block:: text

   inbound_tx (run release-2.2, commit 2ffed6f)
   make signoff                 SIGNOFF PASS inbound_tx: 30 passed; not applicable: frozen, rebuilt, levels, faults
                                record 18 of 18 items passed; project checks 13 passed, 0 failed
   make iq_swap_signoff         SIGNOFF PASS inbound_tx_iq_swap: 31 passed; not applicable: rebuilt, levels, faults
                                record 18 of 18 items passed; project checks 15 passed, 0 failed
   signoff ... --release        SIGNOFF PASS inbound_tx_iq_swap: 31 passed; not applicable: rebuilt, levels, faults

   inbound_tx_pd3 (run release-2.2-pd3, commit 2ffed6f)
   make signoff_pd3             SIGNOFF PASS inbound_tx_pd3: 30 passed; not applicable: frozen, rebuilt, levels, faults
                                record 18 of 18 items passed; project checks 14 passed, 0 failed
   make iq_swap_signoff_pd3     SIGNOFF PASS inbound_tx_pd3_iq_swap: 31 passed; not applicable: rebuilt, levels, faults
                                record 18 of 18 items passed; project checks 16 passed, 0 failed
   signoff ... --release        SIGNOFF PASS inbound_tx_pd3_iq_swap: 31 passed; not applicable: rebuilt, levels, faults

``--release`` counts the locked bench alone at the mutant check: 26 of 30 and 16 of 20 in control logic at inbound_tx (release 2.1: 27 of 30 and 16 of 20), and 27 of 30 and 16 of 20 at inbound_tx_pd3 (release 2.1: 26 of 30), against bars of 85% and 70%. The mutant that moves between the levels' draws is u_adc_port.u_msb_fall.q never reset (section Open rows).

The project's checks on each ECO database are the clock report with its bad input, the MSB offset with its bad input, the gated share, the floorplan on the placed and on the final database with a bad input, the ECO passes, the scan shift of every chain at its traced length, the ECO's own find check (eco_find) with its bad input, the latency, the four-state reset check and, at inbound_tx_pd3, the tap depth. Release 2.1's sign-off and project checks in the first command give the same lines as run release-2.1 apart from their times and order, and its clock reports equal release 2.1's line for line.

The outputs are in runs/reports: make_signoff_release22_base.txt and make_signoff_release22_pd3_base.txt (release 2.1's step), make_signoff_release22.txt and make_signoff_release22_pd3.txt (the ECO's sign-off and project checks), release_release22.txt and release_release22_pd3.txt (``--release``), iq_swap_release22*.txt (the edit's own report), clock_report_release22*.txt (on sign-off's extraction), named_paths_release22*.txt, worst_paths_release22*.txt, scan_chains_release22*.txt, readback_release22*.txt and the manifests manifest_release22*.txt, with those of release 2.1's step in manifest_release22*_base.txt.

The edit, the figures and the named paths of both levels equal those of runs eco-iq-swap-record and eco-iq-swap-record-pd3 (runs/eco-iq-swap-record.rst) line for line, the router's times aside. The table there against release 2.1 therefore holds for release 2.2 as well.

Figures
-------

Sign-off's figures of the ECO databases, slack at the slow corner unless named, power at sign-off's workload. The clock figures come from the project's clock report on sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - inbound_tx, 2.2
     - inbound_tx, 2.1
     - inbound_tx_pd3, 2.2
     - inbound_tx_pd3, 2.1
   * - Worst setup endpoint
     - +0.0136 ns (recovery, u_rst_dac.stage2 to u_pd.tap[1].u_tap.prod_q_high[2])
     - +0.0148 ns (the same path)
     - +0.0846 ns (u_adc_port.wr_ptr[2] to u_msb.stage1, under its 1.0 ns bound)
     - +0.0877 ns (the same path)
   * - Setup, clk_dac data paths
     - +0.129 ns (u_interp.x_q[3] to u_pd.mag_max[3])
     - +0.130 ns
     - +0.295 ns (u_capture.u_fb read data)
     - +0.293 ns
   * - Hold, fast / slow corner
     - +0.0652 / +0.2195 ns
     - +0.0653 / +0.2201 ns
     - +0.0543 / +0.2034 ns
     - +0.0543 / +0.2036 ns
   * - Recovery, slow corner
     - +0.0136 ns
     - +0.0148 ns
     - +0.836 ns
     - +0.840 ns
   * - Power / clock network
     - 17.50 / 6.42 mW
     - 17.47 / 6.41 mW
     - 18.09 / 6.34 mW
     - 18.06 / 6.32 mW
   * - clk_dac insertion slow / skew slow, fast (ns)
     - 2.265-2.567 / 0.301, 0.186
     - 2.260-2.561 / 0.301, 0.186
     - 2.251-2.578 / 0.327, 0.138
     - 2.248-2.556 / 0.308, 0.138
   * - clk_adc insertion slow / skew slow, fast (ns)
     - 0.536-0.721 / 0.185, 0.097
     - 0.537-0.721 / 0.184, 0.097
     - 0.533-0.716 / 0.183, 0.094
     - 0.533-0.715 / 0.183, 0.094
   * - clk_bb skew slow, fast (ns)
     - 0.123, 0.056
     - 0.123, 0.056
     - 0.015, 0.015
     - 0.015, 0.015
   * - clk_dac flops behind gates
     - 92.4% (3,979 of 4,308)
     - 92.4% (3,979 of 4,306)
     - 93.5% (4,724 of 5,054)
     - 93.5% (4,724 of 5,052)
   * - Placed cells / utilization
     - 53,810 / 56.0%
     - 53,765 / 56.0%
     - 66,887 / 56.3%
     - 66,846 / 56.2%
   * - Static IR drop, worse rail
     - 0.126% (1.51 mV)
     - 0.126% (1.51 mV)
     - 0.128% (1.53 mV)
     - 0.128% (1.53 mV)
   * - Scan chains
     - 8, 4,921 flops (chain 3 at 720)
     - 8, 4,919 flops
     - 8, 5,667 flops (chains 2 and 3 at 843)
     - 8, 5,665 flops
   * - Mutants caught, all / control logic
     - 27 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
     - 27 of 30 / 18 of 20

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

inbound_tx's recovery margin stays met at +0.0136 ns, 0.0012 ns under release 2.1's, on the same path. The ECO's routes raise the capacitance of the clk_dac input trunk, which moves launch and capture alike, and hang a pin and a short wire on tap_ungated_east_clk, the parent of u_rst_dac.stage2's leaf (runs/eco-iq-swap.rst gives the two leaf placements that missed).

Worst ten endpoints
-------------------

From sign-off's slack rows of each ECO database in functional mode, by scripts/worst_endpoints.sh (runs/reports/worst_paths_release22.txt and worst_paths_release22_pd3.txt, which give the hold endpoints at the fast corner too). Register suffixes are left out here.

.. code-block:: text

   inbound_tx, setup and recovery, slow corner
   +0.0136 ns  recovery  u_pd.tap[1].u_tap.prod_q_high[2]/RESET_B   from u_rst_dac.stage2/Q
   +0.0139 ns  recovery  u_pd.tap[1].u_tap.prod_i_high[6]/RESET_B   from u_rst_dac.stage2/Q
   +0.0541 ns  recovery  u_pd.tap[0].u_tap.prod_q_low[11]/RESET_B   from u_rst_dac.stage2/Q
   +0.0553 ns  recovery  u_pd.tap[0].u_tap.prod_q_low[6]/RESET_B    from u_rst_dac.stage2/Q
   +0.0553 ns  recovery  u_pd.tap[0].u_tap.prod_q_low[7]/RESET_B    from u_rst_dac.stage2/Q
   +0.0829 ns  setup     u_adc_port.u_msb.stage1/D                  from u_adc_port.wr_ptr[2]/Q
   +0.0956 ns  setup     u_adc_port.u_msb_fall.stage1/D             from u_adc_port.wr_ptr[2]/Q
   +0.1295 ns  setup     u_pd.mag_max[3]/D                          from u_interp.x_q[3]/Q
   +0.1338 ns  setup     u_pd.mag_half[2]/D                         from u_interp.x_q[3]/Q
   +0.1456 ns  setup     u_pd.mag_max[0]/D                          from u_interp.x_q[3]/Q

   inbound_tx_pd3, setup and recovery, slow corner
   +0.0846 ns  setup     u_adc_port.u_msb.stage1/D                  from u_adc_port.wr_ptr[2]/Q
   +0.0948 ns  setup     u_adc_port.u_msb_fall.stage1/D             from u_adc_port.wr_ptr[2]/Q
   +0.2953 ns  setup     u_capture.u_fb.rdata[16]/D                 from u_capture.u_fb.u_macro/A_DOUT[16]
   +0.4365 ns  setup     u_capture.u_fb.rdata[17]/D                 from u_capture.u_fb.u_macro/A_DOUT[17]
   +0.4649 ns  setup     u_adapt.acc[320]/D                         from u_adapt.z_i[2]/Q
   +0.5102 ns  setup     u_adapt.acc[318]/D                         from u_adapt.z_i[2]/Q
   +0.5504 ns  setup     u_pd.tap[1].u_tap.u_gain.rdata[1]/D        from u_pd.tap[1].u_tap.u_gain.u_macro/A_DOUT[1]
   +0.5809 ns  setup     u_pd.tap[2].u_tap.u_gain.rdata[16]/D       from u_pd.tap[2].u_tap.u_gain.u_macro/A_DOUT[16]
   +0.6046 ns  setup     u_pd.mag_half[9]/D                         from u_interp.x_i[1]/Q
   +0.6069 ns  setup     u_pd.tap[2].u_tap.u_gain.rdata[18]/D       from u_pd.tap[2].u_tap.u_gain.u_macro/A_DOUT[18]

The worst hold endpoints are scan data inputs at the fast corner: +0.0652 ns at u_reg_port.answer_rdata[2] from u_reg_port.en_reg at inbound_tx, and +0.0543 ns at u_adapt.pass_cycles[4] from u_csr.cfg_cap_offset[0] at inbound_tx_pd3, both as in release 2.1. The new flops' paths keep at least +2.93 ns into CTRL bit 4 and +3.91 ns into burst_swap at inbound_tx, and +2.17 and +4.83 ns at inbound_tx_pd3 (named_paths_release22*.txt).

Hand-offs
---------

Each ECO hand-off is in build/iq_swap/flow/handoff or build/iq_swap/pd3/handoff. Its manifest names the ECO, release 2.2, the run and commit 2ffed6f56c1b97f86e70bdae6df00b78aed70b3b. Both read-backs ended READBACK PASS with 19 items read.

.. list-table::
   :header-rows: 1

   * - Read back
     - inbound_tx
     - inbound_tx_pd3
   * - Netlist
     - 200 ports, 53,817 instances, 7 SRAMs
     - 200 ports, 66,895 instances, 8 SRAMs
   * - SDC on the netlist with the patterns SPEF
     - func: setup +0.082 ns, hold +0.202 ns; shift: +5.551 and +0.202 ns
     - func: setup +0.083 ns, hold +0.173 ns; shift: +5.428 and +0.173 ns
   * - scan_chains.txt, traced from the ECO database
     - 8 chains, 4,921 flops, chain 3 at 720
     - 8 chains, 5,667 flops, chains 2 and 3 at 843

The read-back checks scan_chains.txt by presence and checksum. Its lengths are those that the ECO's own trace requires (the release length plus the new flops) and that the scan shift check shifts.

Open rows
---------

One project row, iq_swap_mutant_count. inbound_tx's patched design catches 27 of 30 drawn mutants against release 2.1's 28. The mutant that moved, u_adc_port.u_msb_fall.q never reset, was set aside in release 2.1's draw, and in the patched design's draw its equivalence proof did not finish, so it counts as a survivor. It is equivalent at the ports: servo holds en_fb at 1 during rst_dac_n, so clk_fb runs through the reset and q takes stage1's reset value at its first edge inside the reset. A scratch bench, not kept in the repository, compared every port and the feedback read side's state of the correct and the mutated RTL over 48 resets in mid-traffic and found q different in that one cycle only, while a real mutant (u_adc_port.wrap stuck at 0) differed at once. No test can kill it, and the design is left as it is. At inbound_tx_pd3 the same mutant went the other way, 27 to 28 of 30.

Known weaknesses
----------------

- The stricter copy of the kit's antenna deck finds two gates at a cumulative ratio of 249.8 in inbound_tx, which release 2.1 already held, and the ECO's four at 200.7 to 201.7 (runs/eco-iq-swap-record.rst). Sign-off's antenna check passes.
- Each new flop needed a leaf buffer of its own, which the plan did not foresee, and both are [frozen] exceptions.
- fanout21259 at inbound_tx_pd3 stands far south of its loads, where repair_design put it.
- The weaknesses of release 2.1 stand (runs/release-2.1.rst), the recovery margin of inbound_tx first.

What went unchecked
-------------------

The ECO hand-offs were read back but not read into a top. The stricter antenna deck was not run again on release 2.2's GDS, since the edit and its routes equal those of the recorded runs. The Liberty views cover functional mode only.
