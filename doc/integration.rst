Integration notes
=================

inbound_tx is delivered to chip integration as one hard block in IHP SG13G2, with its own clock, reset and scan ports and its supply on TopMetal1. The outline is 1289.76 x 2056.32 um. This document gives what the top needs and cannot read from the views. This document gives the hand-off of release 1.2: run release-1.2, one make signoff of commit 401af09 from an empty build folder at 8 threads, which ended SIGNOFF PASS with the record compared, and signoff --release, which ended SIGNOFF PASS as well (runs/release-1.2.rst). Its figures are line for line those of run route-20 (commit b6d7e09), whose flow it repeats. Against release 1.1 it changes the clock tree alone: the same RTL, floorplan, pins and constraints, and a clk_dac tree that takes 5.98 mW at sign-off's workload instead of 11.06 mW. The hand-off folder's MANIFEST.txt names release 1.2, run release-1.2 and commit 401af09 (runs/reports/manifest_release12.txt gives every file's sha256), and the read-back passed with 19 items read (runs/reports/readback_release12.txt). The pins, the abstract and the supply grid have not moved since run route-5: the LEF of release 1.2 is byte for byte that of release 1.1 and gives every pin at the place listed for route-5.

The derivative inbound_tx_pd3 (PD_TAPS 3, eight SRAMs) is not delivered: its first full pass (run pd3-route-1, commit d4bdf29) is not signed off, and its hand-off folder (build/pd3/handoff, read back with READBACK PASS) is a working build only. Its outline, 1,388.16 x 2,211.30 um, is larger than inbound_tx's, and its pins are placed by the same rules on the same edges, at other positions (not compared pin by pin). Nothing in this document applies to it.

Hand-off views
--------------

scripts/handoff.sh BUILD OUT collects the views of one build into one folder, and scripts/handoff_read.sh OUT reads each of them back in KLayout and OpenSTA and writes readback.txt.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - inbound_tx.gds
     - Layout with filler cells and the kit's cell and SRAM layouts merged. No metal density fill.
   * - inbound_tx.lef
     - Abstract. Metal1 to TopMetal1 are obstructed over the full width from y = 0 to 2045.61 um, which covers every shape of the block, so the top crosses it on TopMetal2.
   * - inbound_tx_slow.lib, _typ.lib, _fast.lib
     - Timing models of functional mode, each written in an OpenROAD session of its own corner with that corner's SPEF, without the input driving cell. VDD and VSS are pg_pin groups (primary power and primary ground) with a voltage_map at the corner's supply.
   * - inbound_tx.v
     - Gate-level netlist for LVS, with VDD and VSS on every instance. Filler cells are left out. Antenna diodes and tie cells are kept, because the layout holds their devices.
   * - inbound_tx_patterns.spef
     - Parasitics from the platform's rules (IHP_rcx_patterns.rules) with each via at the kit's resistance, the extraction that the flow times with.
   * - inbound_tx_slow.spef, _fast.spef
     - The same extraction with its capacitance scaled by 1.12 and 0.88, as sign-off's slow and fast corners. The slow and fast Liberty views are timed with them.
   * - inbound_tx_min.spef, _nom.spef, _max.spef
     - Parasitics from the kit's min, nom and max OpenRCX rules. The kit has no extraction corner at a temperature, so max is paired with the slow corner and min with the fast.
   * - inbound_tx_func.sdc, _shift.sdc
     - Constraints of each mode as the tool read them on the final database, with no file sourced. Functional mode holds scan_en at 0.
   * - scan_chains.txt
     - Chains traced in the final database.
   * - clock_report.txt
     - Per-region clock report.
   * - MANIFEST.txt
     - Size and sha256 of every file, the release, the commit, the run and the database it was built from.

The port budgets in the SDC name the register nearest the mean clock arrival as their reference pin, so the SDC applies to the netlist. The Liberty models already hold the clock insertion in their arcs.

Pins
----

Signal pins are 0.20 x 0.72 um, placed two tracks apart. Positions are the pin centres in um from the lower-left corner of the block (release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 10 10 38 10 32

   * - Side
     - Layer
     - Ports
     - Count
     - Position
   * - west
     - Metal3
     - clk_bb
     - 1
     - y = 1028.16
   * - west
     - Metal3
     - Stream port (bb_data, bb_kind, bb_valid, bb_ready) and rst_bb_n
     - 37
     - y = 1033.20 to 1063.44
   * - west
     - Metal3
     - Register port (reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_error, reg_rdata, reg_irq)
     - 83
     - y = 954.24 to 1023.12
   * - east
     - Metal3
     - clk_dac, clk_adc
     - 2
     - y = 1029.42 and 1026.90
   * - east
     - Metal3
     - DAC port (dac_i, dac_q, dac_valid), time_sync and rst_dac_n
     - 31
     - y = 1032.36 to 1057.56
   * - east
     - Metal3
     - ADC port (adc_i, adc_q, adc_valid) and rst_adc_n
     - 26
     - y = 1002.96 to 1023.96
   * - south
     - Metal2
     - scan_out[7:0], scan_en, scan_in[7:0]
     - 17
     - x = 463.68 to 479.04
   * - south
     - Metal2
     - test_mode
     - 1
     - x = 655.68
   * - north
     -
     - none
     - 0
     -

The three clock pins are 1.0 x 0.3 um, with their outer side on the west or east edge, so they reach 1.0 um into the block. No shape of the LEF or the GDS of release 1.2 lies outside the outline (GDS box 0, 0 to 1289.76, 2056.32 um).

Supply
------

VDD and VSS are the TopMetal1 straps of the block, 2.2 um wide and running to y = 2045.20 um from y = 11.12 um (10.71 um for eleven of the VSS straps). There are 17 of each, at a pitch of 75.6 um. VDD straps start at x = 60.38 um and VSS straps at x = 22.58 um (left edges). The top's TopMetal2 grid crosses them and connects through TopVia2. The SRAM supply pins (VDD!, VDDARRAY! and VSS!) are joined to VDD and VSS inside the block.

Sign-off's static IR analysis of release 1.2 gives a drop inside the block of 0.134% (1.60 mV) on VSS and 0.080% (0.96 mV) on VDD at the workload's power of 17.23 mW, with ideal supplies at the TopMetal1 straps. The worse rail takes 5.3% of the specification's limit of 2.5% per rail. The drop of the chip's grid up to the straps adds to it.

Clocks
------

The chip's clock unit drives clk_dac to this block, to the DAC neighbour and to the receive time base from one root. The top must balance the clock sinks of the neighbour and the time base to the block's sinks, so their latency from the root equals the top's delay to the clk_dac pin plus the block's insertion below. clk_adc comes back from the ADC with its data. clk_bb is asynchronous to both.

.. list-table:: Insertion from the clock pin, midway between early and late arrival (release 1.2, routed, with the slow and fast SPEF of the hand-off)
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Sinks
     - Count
     - Slow (ns)
     - Skew slow
     - Fast (ns)
     - Skew fast
   * - clk_dac, every flop and SRAM clock pin
     - 4,233
     - 2.259 to 2.676
     - 0.417
     - 0.949 to 1.137
     - 0.187
   * - clk_dac, SRAM clock pins alone
     - 7
     - 2.310 to 2.439
     -
     - 0.985 to 1.026
     -
   * - clk_adc, ADC input registers
     - 25
     - 0.535 to 0.558
     - 0.023
     - 0.227 to 0.236
     - 0.010
   * - clk_adc, every sink
     - 226
     - 0.535 to 0.958
     - 0.423
     - 0.227 to 0.414
     - 0.188
   * - clk_bb, every sink
     - 388
     - 0.693 to 0.850
     - 0.157
     - 0.280 to 0.355
     - 0.075

The specification holds clk_dac insertion to 2.2 to 2.7 ns at the slow corner. Release 1.2 meets it at every sink: the earliest are ungated servo flops (2.259 ns), the latest framer flops (2.676 ns, 0.024 ns under the ceiling), and the seven SRAM clock pins lie at 2.310 to 2.439 ns. The clock gates stand 1.06 to 1.72 ns from the clk_dac pin at the slow corner, behind a shared chain of three small buffers at the pin, so most of the insertion is shared by every region. The per-region figures are in clock_report.txt of the hand-off. The top balances to that window. The ADC window counts from the clk_adc pin, so any skew that the top adds between clk_adc and adc_i, adc_q or adc_valid comes straight out of the 0.8 to 3.7 ns window below.

Port budgets
------------

Release 1.2 was built with the constraints below, those of release 1.1. They assume every input, the clocks included, is driven by sg13g2_buf_4 and every output carries 20 fF. Cells and nets are derated by 5% early and late. Budgets count from the mean clock arrival at the block's registers unless the table says otherwise. The clocks run at 8.169 ns (clk_dac, clk_adc) and 20 ns (clk_bb) in functional mode with setup uncertainty of 0.2451 and 0.6 ns, and all three at 40 ns with 1.2 ns in shift mode. Hold uncertainty is 0.05 ns in both.

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - Ports
     - Clock
     - Functional mode (ns)
     - Shift mode (ns)
   * - bb_data, bb_kind, bb_valid, reg_req, reg_write, reg_addr, reg_wdata
     - clk_bb
     - input delay 0 to 9.0
     - input delay 0 to 9.0
   * - bb_ready, reg_ack, reg_error, reg_rdata, reg_irq
     - clk_bb
     - output delay 0 to 10.0
     - output delay 0 to 10.0
   * - dac_i, dac_q, dac_valid
     - clk_dac
     - output delay 0 to 3.3
     - output delay 0 to 3.3
   * - time_sync
     - clk_dac
     - input delay 0 to 4.0
     - input delay 0 to 4.0
   * - adc_i, adc_q, adc_valid
     - clk_adc
     - input delay 0.8 to 3.7 from the clk_adc pin
     - input delay 0.8 to 3.7 from the mean arrival
   * - scan_in[5:0], scan_out[5:0]
     - clk_dac
     - 0 to 3.268 each side
     - 0 to 16 each side
   * - scan_in[6], scan_out[6]
     - clk_adc
     - 0 to 3.268 each side
     - 0 to 16 each side
   * - scan_in[7], scan_out[7]
     - clk_bb
     - 0 to 8.0 each side
     - 0 to 16 each side
   * - rst_dac_n, rst_adc_n, rst_bb_n
     -
     - at most 8.169 to the domain's reset synchronizer, no hold or removal check
     - held at 1
   * - test_mode, scan_en
     -
     - held at 0
     - held at 1

The scan budgets are 40% of the chain clock's period on each side.

Resets
------

rst_dac_n, rst_adc_n and rst_bb_n are active low and independent. Each can be asserted and released at any time relative to the clocks and to the other two. rst_dac_n is taken on clk_dac edges, so clk_dac must run for at least three cycles while it is asserted. The other two are asserted asynchronously and released on their own clock. After rst_dac_n the host reloads the configuration registers, and no burst is sent before the next time_sync. SRAM contents survive every reset and are unknown after power-up, so the host loads the interpolator taps and the gain tables before it enables transmission.

.. list-table:: Reset of one domain while the others run
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - rst_dac_n
     - Registers return to their reset values and the time base becomes invalid. Armed and active bursts and any adaptation pass stop, dac_valid falls within three clk_dac edges, and the message buffer and the unread stream words are discarded. bb_ready falls within four clk_bb cycles, words taken in between are discarded, and register requests wait until the reset ends. Tables are kept.
   * - rst_bb_n
     - The stream and register ports stop with bb_ready and reg_ack low. A message being written is dropped, while complete messages and the burst schedule are kept.
   * - rst_adc_n
     - Feedback stops, FB_LOCKED falls and FB_LOST is set. A capture in progress does not complete. The FIFO re-centres after the reset and sets FB_RECENTRE.

A port accepts a transfer in the first cycle in which it shows ready after a reset.

Feedback phase calibration
--------------------------

The system must measure the phase of clk_adc against clk_dac at the block's pins and write it to FB_CTRL.FB_PHASE (bits 15:12) as the delay of each clk_adc edge after the preceding clk_dac edge, in sixteenths of a clk_dac cycle (0.51 ns). A phase just short of a whole cycle is written as 15, not 0. The capture latency is then 16 (S + 2) - FB_PHASE sixteenths at every phase, and it is the same at every re-centre while the actual phase lies within one sixteenth of FB_PHASE. The interface specification, section Feedback and capture, defines the field and the latency.

The block does not track the phase. When the clk_adc phase at the pins moves by more than one sixteenth, or clk_adc restarts at another phase, FB_PHASE must be calibrated again and FB_EN cleared and set, because a new FB_PHASE takes effect only at the next re-centre. The top must therefore hold the phase at the pins that steady between calibrations. Release 1.2 contains this field.

Scan
----

In shift mode test_mode and scan_en are 1, every clock gate is open, each reset port passes straight to its domain, and the resets are held released. Each chain shifts on its own clock port at 25 MHz, and no chain crosses clocks. Functional mode needs test_mode and scan_en at 0.

.. list-table:: Chains traced from scan_out back to scan_in in the final database (release 1.2)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 4
     - clk_dac
     - 705 each
   * - 5
     - clk_dac
     - 700
   * - 6
     - clk_adc
     - 226
   * - 7
     - clk_bb
     - 388

Chain n runs from scan_in[n] to scan_out[n]. The chains hold 4,839 flops in all (release 1.2), and scripts/scan_shift.py shifts a pattern through each of them on the final database. The first stage of the falling-edge synchronizer, u_adc_port.u_msb_fall.stage1, is left out. It samples on the falling clk_dac edge and would shorten the shift by one cycle inside a chain of rising-edge flops. Its scan data and scan enable inputs are tied low, so it keeps sampling the write pointer's MSB in shift mode and is neither loaded nor observed through the chains.

SRAM test pins
--------------

The SRAM wrappers tie off the BIST port of all seven macros, so no BIST pin reaches the block's boundary.

.. list-table::
   :header-rows: 1

   * - Macro pin
     - Tied to
   * - A_BIST_EN, A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN
     - 0
   * - A_BIST_ADDR, A_BIST_DIN, A_BIST_BM
     - 0 on every bit
   * - A_DLY
     - 1

The chip's memory test reaches the interpolator, gain and capture SRAMs through the register port's table accesses. The framer's message buffer has no register access and is exercised only through the stream port and the bursts it sends.

Keep-outs
---------

The standard cell rows stop 10.08 um inside the west and east edges and 11.34 um inside the south and north edges, so the block has no cell within that band and can be placed against its neighbours. Each SRAM has a keep-out of 10 um inside the block. The LEF obstructs Metal1 to TopMetal1 from the south edge to y = 2045.61 um, so the top routes nothing through the block below TopMetal2 there. The band of 10.71 um along the north edge holds no shape and is not obstructed.

Open items
----------

The block is signed off: make signoff of run release-1.2 ended SIGNOFF PASS at inbound_tx with the locked limits and the recorded figures compared, signoff --release ended SIGNOFF PASS, and every check of the project passed (runs/release-1.2.rst, runs/reports/signoff_release12.txt, runs/reports/release_release12.txt). Sign-off's drc and lvs checks passed on the GDS of the final database.

.. list-table:: Margins of release 1.2 (sign-off of run release-1.2)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Figure
     - Limit
   * - Setup, functional mode, slow corner
     - +0.044 ns (u_reg_port.acc_addr[0] to u_reg_port.answer_rdata[29])
     - 0
   * - Hold, fast corner
     - +0.056 ns (u_adapt.acc[525] to u_framer.u_buf.din_q[2])
     - 0
   * - clk_dac insertion, slow
     - 2.259 to 2.676 ns
     - 2.2 to 2.7 ns
   * - clk_adc skew, slow
     - 0.423 ns
     - at most 0.5 ns
   * - Clock-pin slew, typical
     - 102.5 ps
     - 150 ps

The worst setup path runs from u_reg_port.acc_addr[0] through four sg13g2_buf_1 fanout buffers to the register read data; next come u_taps1's read-data flops, from +0.058 ns, whose SRAM clock pin (2.392 ns) stands 0.107 ns ahead of its region's flops. The latest framer flops stand 0.024 ns under the 2.7 ns ceiling. Any change to the block's clock tree, placement or routing needs the whole sign-off again.

The read-back of release 1.2 read the manifest, the LEF, the GDS, the three Liberty views, the netlist, the six SPEF files and both SDC, and matched the ports of the LEF and of each Liberty view to the netlist's; it checks scan_chains.txt and clock_report.txt for presence and checksum only. The Liberty views cover functional mode only. No ATPG patterns were made, and the chains are shifted in simulation only.
