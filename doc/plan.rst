inbound_tx plan
===============

inbound_tx is the inbound burst transmitter of a BeiDou two-way messaging terminal. It takes message words and outbound-epoch times of arrival from the receive baseband, and at the scheduled instant sends one burst of QPSK chips at 4.08 Mcps, shaped by a polyphase root-raised-cosine interpolator and corrected by a memory-polynomial predistorter, to the DAC at one complex sample per clk_dac cycle (30 samples a chip). A capture unit records reference and feedback samples during the burst, and between bursts an adaptation engine measures the loopback delay and updates the predistorter's gain tables. The block is one level, implemented flat in IHP SG13G2 at 122.4 MHz. What is seen at the ports and registers is specified in the interface document. This document gives the units, the pipeline, the memories, the clocks and the floorplan.

Units
-----

The sizing parameter is PD_TAPS, the predistorter memory depth, in the package inbound_tx_pkg. Every other size follows from the requirements.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Clock and region
   * - bb_rx
     - Stream input, asynchronous FIFO of 8 words of 34 bits with Gray pointers
     - clk_bb write side. clk_dac read side in the framer region, pointer synchronizer ungated
   * - reg_port
     - Register port, four-phase handshake across to clk_dac
     - clk_bb side. clk_dac side in the reg region
   * - csr
     - Configuration and status registers, access decode, table bus
     - clk_dac ungated
   * - servo
     - Time base, burst schedule, table access arbitration, regional enable registers
     - clk_dac ungated
   * - framer
     - Stream demultiplexer, double-buffered message store, code generators, chip map
     - framer region
   * - interp
     - Polyphase interpolator, 8 chip taps by 480 phases
     - interp region
   * - pd
     - Magnitude index, sample delay line, tap sum, rounding and saturation
     - tap 0 region
   * - pd_tap (PD_TAPS copies)
     - Gain table SRAM and complex multiplier, shared with the adaptation pass
     - own tap region
   * - dac_port
     - DAC output registers
     - clk_dac ungated
   * - adc_port
     - ADC input registers, rate-matching FIFO of 8 entries
     - clk_adc write side. clk_dac read side in the feedback region
   * - capture
     - Reference and feedback capture, 512 sample pairs
     - capture region
   * - adapt
     - Loopback correlation, update control, expansion clamp
     - adapt region

SRAMs, clock gates and synchronizers are instantiated only through wrappers: sram_256x32, sram_512x32, sram_512x64, clock_gate, sync_cell and reset_sync.

Wrappers
--------

The SRAM wrappers hold the SRAM pin registers and the read data register, so that every macro input comes from a register beside its pins and every read data output goes straight into a register. A request presented in cycle c is registered at the pins at the end of cycle c, the macro is clocked at the end of cycle c + 1, and the read data register is loaded at the end of cycle c + 2. Read data is therefore valid in cycle c + 3 and held until the next read. A write request updates the array at the end of cycle c + 1. The enable and write pin registers take a synchronous reset, so an asynchronous reset never cuts an access short. The wrappers tie the BIST inputs off and A_DLY to 1.

.. list-table:: SRAM wrapper ports (sram_512x32, sram_256x32 with an 8-bit address, sram_512x64 with 64-bit data and a write mask)
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - clk
     - in
     - Region clock, also the macro clock
   * - rst_n
     - in
     - Synchronous clear of the enable and write pin registers
   * - req
     - in
     - Access in this cycle
   * - write
     - in
     - Write (1) or read (0)
   * - addr
     - in
     - Word address
   * - wdata
     - in
     - Write data
   * - wmask
     - in
     - Bit write mask (sram_512x64 only)
   * - rdata
     - out
     - Read data, valid from cycle c + 3

clock_gate (clk, enable, test_enable, gclk) is sg13g2_slgcp_1 with test_enable on SCE. sync_cell (clk, rst_n, d, q) is two flip-flops with an asynchronous clear. Its parameter FALLING_FIRST set to 1 makes the first flip-flop sample on the falling edge of clk, which leaves the second half a cycle to resolve. reset_sync (clk, rst_n_in, test_mode, rst_n_out) has a parameter SYNC_ASSERT: with 1 (clk_dac) both assertion and release are taken on clock edges, with 0 (clk_bb, clk_adc) assertion is asynchronous and release synchronous. With test_mode = 1 the port reset passes straight through.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Uncertainty setup / hold
   * - clk_dac
     - 8.169 ns (122.4 MHz)
     - east edge, mid-point
     - 0.246 / 0.05 ns
   * - clk_adc
     - 8.169 ns, mesochronous, timed as asynchronous
     - east edge, mid-point
     - 0.246 / 0.05 ns
   * - clk_bb
     - 20 ns, asynchronous
     - west edge, mid-point
     - 0.6 / 0.05 ns
   * - all three in shift mode
     - 40 ns
     - the same ports
     - 1.2 / 0.05 ns

Each domain has its own reset synchronizer in the top, giving rst_dac_sync_n, rst_adc_sync_n and rst_bb_sync_n. The clk_dac domain's internal reset is asserted and released on clock edges. All of its flip-flops then clear together just after one edge, and the SRAM pin registers clear at the next edge with their synchronous reset, so a table write is either whole or absent. The regional enable registers reset to 1, which holds every region's clock on while the reset is asserted, so that the synchronous clears act. Each crossing unit also synchronizes the other side's reset and flushes its own side on a clock edge.

Clock tree
----------

clk_dac is carried by a trunk that the flow builds before the regional trees. It runs from the clk_dac pin at the middle of the east edge along the pin's row to the centre of the core, and from there north and south along a spine on the core's centre line as far as the farthest region. Trunk buffers (sg13g2_buf_16) stand at most 500 um apart. Where the spine would cross an SRAM between two buffers (u_taps1), it goes round the SRAM's west end through two more, so that the tree is balanced on the wire that the router lays. Each clock gate is connected to the trunk buffer nearest to the centroid of its region's flops. The ungated flops are split at the middle of the east arm: the DAC port and reset synchronizer flops hang on a tap near the pin, and the servo, configuration and synchronizer flops on a tap of the spine.

Each clock gate drives one tap buffer beside it (a gate is a weak cell), sized with the regional tree below. Sinks that an SRAM hides from their gate, on both L-shaped ways, get a tap of their own at the SRAM's end, level with them, fed from a buffer beside the gate, so that the way round the SRAM is built and estimated at its length; in release 2.0 this served the interpolator flops of the channel between u_taps0 and u_taps1, whose gate lies below u_taps1. The tree stage estimates clock wires at 0.8 ohm and 0.18 fF per um, the figures measured on extracted clock nets (run calib-1). The trunk buffers, the taps, the clock gates and the ADC branch are put on the nearest free site to their planned place and held there while the tree is built and balanced; left to legalisation among the logic, taps planned off the core's edge or on one another moved up to 414 um (run route-5). The tree's wiring rules are taken off before routing.

Below each gate tap and ungated tap the flow grows its own regional tree (flow/cts.tcl, since commit 05f9936): the sinks are cut into groups of at most eight by halving along the longer side, each group gets a buffer at its centroid, and the buffers are grouped again until at most eight hang on the tap, so that a region of a thousand flops is three levels deep, where the tree builder's H-tree, which splits in two at each level, took eight levels of sg13g2_buf_16. The fanout limit of 8 holds on clock nets too. An SRAM's clock pin hangs on its tap, so that it leads the flops. Each tree buffer and tap then takes the smallest size whose output edge stays within 0.12 ns at the slow corner, from the Liberty's transition slope and the net's pin and wire capacitance, leaves first. clk_bb and the rest of clk_adc keep the tree builder's trees with its dummy loads (without them run route-18's clk_adc skew reached 0.514 ns). The branches are balanced in two phases with pad buffers (sg13g2_buf_4): first each branch on its own, its early subtrees up to its latest flop; then a chain of sg13g2_buf_2 at the clk_dac pin, ahead of the whole trunk, delays every branch as far as the latest branch allows (the insertion that launch and capture share), pads ahead of a gate move a branch that is still early, and the last rounds bring every subtree into its window. The flops are aimed at 2.41 to 2.56 ns and the SRAM clock pins at 2.24 to 2.41 ns (a window as wide as the longest pad) at the slow corner's estimate: the SRAM pins count in the clk_dac window, and run route-18's routed tree of small buffers came up to 0.13 ns earlier than its estimate in most regions, under the specification's 2.2 ns floor at the capture SRAMs and the ungated flops. On release 1.1's placement this tree took the clock network's estimate from 29.30 to 13.14 mW with every gate open, and from 11.12 to 6.12 mW at the workload's share per region (runs/clock-power-1.rst). A leaf cluster that a pad would push past the window is slowed by a smaller leaf buffer instead, but not past 0.15 ns of slew at its flops on the estimate, since sign-off allows 150 ps of clock-pin slew at the typical corner.

An enable register launches at full leaf latency, about 2.5 ns, and reaches a gate whose clock arrives at 0.3 to 0.9 ns, so the gating check has about 8.169 - 2.5 + 0.3 - 0.246 ns, less the wire and the gate's setup.

clk_adc has a short branch from its pin to the ADC input registers, one tap buffer and one leaf buffer for every eight registers, held at 0.45 to 0.75 ns; the tree stage aims it 0.4 ns below the latest flop of the rest of clk_adc, within 0.5 to 0.72 ns, so that the rest can lie within 0.5 ns of it. The rest of clk_adc hangs on a trunk-size buffer at the pin, which drives one tap for each band of at most 72 flops from north to south, at the flop nearest the band's centre; below the taps, it and all of clk_bb are ordinary trees.

.. list-table:: Clock targets, held by scripts/clock_report.tcl
   :header-rows: 1

   * - Figure
     - Target
   * - clk_dac insertion, SRAM clock pins included
     - 2.2 to 2.7 ns at the slow corner, SRAM clock pins no earlier than 2.2 ns
   * - clk_dac skew, gated and ungated sinks together
     - 0.6 ns at the slow and the fast corner
   * - clk_adc and clk_bb
     - skew 0.5 ns, insertion at most 2.7 ns
   * - clk_adc input branch
     - 0.45 to 0.75 ns, the rest of clk_adc within 0.5 ns of it

The insertion window is held at the slow corner, the corner at which setup is signed off, and the fast-corner insertion is reported beside it. Fast-corner cell delays are about 0.47 of the slow ones, so no tree of these cells holds 2.2 to 2.7 ns at both corners. The planned leaf window of 2.45 to 2.6 ns is what the tree aims at; the report lists the flops outside it without failing.

Crossings
---------

Every crossing unit synchronizes the far side's state with sync_cell. Each side raises an up flag once it is out of reset, and echoes the far side's flag. A side comes up only after the far side has echoed its down state. The far side echoes it only when it can no longer transfer: the stream side has stopped pushing and its pointer is final, or the access side is idle. While either side is down, bb_rx sets its read pointer to the synchronized write pointer on every clk_rd edge, so unread words are discarded and no Gray pointer ever jumps while the other side reads it. The write pointer is cleared only while the clk_bb side has been in reset for a cycle and the read side is down. rd_not_empty, bb_side_reset and en_reg keep their regions open until both handshakes have settled. The register request fields and the answer are held registers, loaded when the synchronized request or acknowledge is seen. The clk_dac domain's reset also clears both stages of bb_rx's clk_bb copy of rd_up at once, and bb_ready is the write side's ready flag gated by that copy, so it falls as the domain enters reset. rd_up is low when that reset is released and stays low until the handshake, so the release never changes the copy. A table access that is still waiting when rst_bb_n cuts it is dropped by csr, so the host's next access is not held behind it.

The rate-matching FIFO's write pointer advances on every clk_adc edge and holds while the clk_adc side is in reset. Its MSB is synchronized on clk_fb twice, once from the rising and once from the falling clk_dac edge, and FB_PHASE selects the copy whose sampling edge lies further from the toggle. The selection is loaded only while the read side is not locked, so a copy never changes while it is locked. The falling edge of the selected MSB marks a wrap. At a wrap the read pointer is expected at F + 1 - S, so that each entry is read S clk_adc cycles after it is written. This places every S from 2 to 6 at least one cycle clear of both the write and the overwrite of an entry, even after one slip. The first wrap seen after start, clock restart or loss of lock sets the read pointer in one step. After that, n same-sign checks within a window of m move it by one entry (repeat or skip), never while a capture runs. The falling copy sees a toggle in the first half of a clk_dac cycle one edge earlier than the rising copy would, which is the case for FB_PHASE from 0 to 5. Its expected read pointer at a wrap is then one entry lower, so that every entry is read S + 2 clk_dac edges after the clk_adc edge that sampled it for every FB_PHASE, and the capture latency is 16 (S + 2) - FB_PHASE sixteenths. S and the copy in effect are loaded while the read side is not locked, so the wrap that centres it is already seen on the new copy, and the S and FB_PHASE in effect are kept with each capture for the pass that uses it.

The copy is chosen on the phase at the pins, while the toggle meets the sampling flip-flop after the clk_adc insertion and clock-to-output delay and the wire to the synchronizers, less the clk_dac insertion. From the routed trees of inbound_tx in run relayout-9 the toggle reaches the rising copy's first stage 1.134 to 1.253 ns after the clk_adc edge at the slow corner (the MSB flop's insertion, clock-to-output delay and wire, which the constraints bound to 1.0 ns), and that stage's clock arrives at 2.459 ns. The falling copy's stage, behind its clock inverter, samples at 2.479 ns after the falling edge. At the fast corner the figures are 0.486 to 0.539 ns against 0.979 and 1.001 ns. The offset therefore lies between -2.63 and -0.87 sixteenths. With FB_PHASE within one sixteenth of the actual phase, the ranges 6 to 13 and 14 to 5 keep the toggle at least min(5 + offset, 2 - offset) sixteenths from the sampling edge, here 2.37, against the two sixteenths (1.0 ns) needed. At inbound_tx_pd3 in release 2.1 (run release-2.1-pd3) the toggle reaches both first stages 1.119 to 1.238 ns after the edge, against 2.505 ns at the rising copy and 2.525 ns at the falling one (0.482 to 0.534 ns against 1.013 and 1.027 ns at the fast corner). Its offset lies between -2.75 and -0.94 sixteenths, which keeps 2.25 sixteenths. scripts/msb_offset.tcl reads these figures from each routed design and fails below two sixteenths. Release 2.0's inbound_tx read 1.95 sixteenths, with the rising stage's clock at 2.642 ns, and run tx-route-2 read 1.89. The zero-delay simulation holds for every offset in the range. The falling-edge first stage is left out of the scan chains, since the kit has no falling-edge flip-flop and a flop behind a clock inverter inside a chain would shorten its shift by one cycle.

Clock regions
-------------

The top instantiates one clock_gate for each region of clk_dac. Each enable is one register with nothing between its output and the gate's enable pin.

.. list-table::
   :header-rows: 1

   * - Region
     - Gated clock
     - Enable register
     - Open while
   * - framer
     - clk_framer
     - servo en_framer
     - bb_rx is not empty or saw a far-side reset, a burst is armed within 64 cycles or active, the framer is busy
   * - interp
     - clk_interp
     - servo en_interp
     - a burst is open, or a table access to INTERP_TAPS
   * - tap m
     - clk_tap[m]
     - servo en_tap[m]
     - a burst is open, a pass runs, or a table access to GAIN m
   * - capture
     - clk_capture
     - servo en_capture
     - a capture is armed or running, a pass runs, or a table access to CAPTURE_REF or CAPTURE_FB
   * - adapt
     - clk_adapt
     - servo en_adapt
     - a pass runs or is starting
   * - feedback
     - clk_fb
     - servo en_fb
     - FB_EN is 1 and the clk_adc side is out of reset
   * - reg
     - clk_reg
     - reg_port en_reg
     - a register request is held, until its acknowledge has been withdrawn

Servo, configuration, DAC port, time_sync and synchronizer flip-flops are ungated.

Unit interfaces
---------------

Every signal below is in the clk_dac domain unless a clock is named. Pulses last one cycle. The module files hold the exact port lists, and the top connects them by name.

.. list-table:: bb_rx
   :header-rows: 1

   * - Signal
     - Dir
     - Function
   * - clk_bb, rst_bb_n, bb_data, bb_kind, bb_valid, bb_ready
     - 
     - stream port (clk_bb)
   * - clk_dac, clk_rd, rst_dac_n
     - in
     - ungated clock for the synchronizers, framer region clock for the read side, clk_dac domain reset
   * - rd_valid, rd_kind[1:0], rd_data[31:0]
     - out
     - head word of the FIFO (clk_rd)
   * - rd_ready
     - in
     - the framer takes the head word at this clk_rd edge
   * - rd_not_empty
     - out
     - registered on ungated clk_dac, demand for the framer region
   * - bb_side_reset
     - out
     - ungated level, the clk_bb side is in reset as seen from clk_dac

.. list-table:: reg_port
   :header-rows: 1

   * - Signal
     - Dir
     - Function
   * - clk_bb, rst_bb_n, reg_*
     - 
     - register port (clk_bb), reg_irq among them
   * - clk_dac, clk_reg, rst_dac_n
     - in
     - ungated clock for the synchronizers, reg region clock, clk_dac domain reset
   * - en_reg
     - out
     - enable register of the reg region
   * - acc_req
     - out
     - access request pulse, with acc_write, acc_addr[13:0] and acc_wdata[31:0] held until acc_done
   * - acc_done
     - in
     - access complete pulse, with acc_rdata[31:0] and acc_error valid in the same cycle
   * - irq_level
     - in
     - interrupt level from csr, synchronized to clk_bb for reg_irq

.. list-table:: adc_port
   :header-rows: 1

   * - Signal
     - Dir
     - Function
   * - clk_adc, rst_adc_n, adc_i, adc_q, adc_valid
     - 
     - ADC port (clk_adc)
   * - clk_dac, clk_fb, rst_dac_n
     - in
     - ungated clock, feedback region clock, clk_dac domain reset
   * - cfg_sep[2:0], cfg_filt_n[3:0], cfg_filt_m[3:0]
     - in
     - FB_CTRL fields
   * - capture_busy
     - in
     - a capture is running, so no correction is made
   * - cfg_fb_en
     - in
     - CTRL.FB_EN, so that the read side sees its own stop on the last clk_fb edge
   * - fb_i[11:0], fb_q[11:0]
     - out
     - feedback sample of this cycle (clk_fb register), zero while not locked
   * - fb_locked
     - out
     - level, STATUS.FB_LOCKED
   * - ev_recentre, ev_lost
     - out
     - pulses for IRQ_STATUS.FB_RECENTRE and FB_LOST
   * - adc_side_reset
     - out
     - ungated level, the clk_adc side is in reset as seen from clk_dac

.. list-table:: transmit path to the predistorter, capture and adaptation
   :header-rows: 1

   * - Signal
     - From
     - To
     - Function
   * - burst_open
     - servo
     - framer, interp, pd, capture
     - pulse at least two cycles before the burst's first x_valid. Clears the chip window and the delay line, samples CODE_SEED, SPREAD and CAP_OFFSET
   * - x_valid, x_i[15:0], x_q[15:0]
     - interp output register
     - pd, capture
     - one interpolator sample each cycle of the burst, with no gap
   * - y_valid, y_i[13:0], y_q[13:0]
     - pd output register
     - dac_port
     - predistorted sample, 9 cycles after x; dac_port adds the tenth
   * - tbl_req, tbl_write, tbl_addr[13:0], tbl_wdata[31:0]
     - csr
     - interp, pd, capture
     - table access pulse. Each unit decodes its own address range
   * - tbl_rdata_interp, tbl_rdata_capture
     - each unit
     - csr
     - read data, valid four cycles after tbl_req and held until the next tbl_req
   * - tbl_rdata_pd
     - pd
     - csr
     - read data of the addressed gain table, valid from the third cycle after tbl_req while tbl_addr is held
   * - adapt_start, adapt_abort
     - servo
     - adapt
     - start a pass, stop a pass at the end of an update
   * - adapt_busy, ev_adapt_done, ev_adapt_incomplete
     - adapt
     - servo, csr
     - pass state and end events
   * - ev_lag, lag[8:0], lag_valid, peak[23:0], pass_cycles[11:0]
     - adapt
     - csr
     - correlation result pulse and figures for ADAPT_LAG, ADAPT_PEAK, ADAPT_CYCLES and LOOP_DELAY
   * - cap_busy, cap_valid, ev_cap_done
     - capture
     - servo, csr, adc_port
     - capture state
   * - adapt_read, adapt_ref_addr[8:0], adapt_fb_addr[8:0]
     - adapt
     - capture
     - pair read, data on adapt_ref_rdata and adapt_fb_rdata three cycles later
   * - adapt_update, adapt_step, adapt_ref_conj[31:0], adapt_error[31:0]
     - adapt
     - pd
     - update phase level, and one step every two cycles with conj(r(n)) and e(n)
   * - cfg_mu[3:0], cfg_clamp[14:0]
     - csr
     - pd
     - MU and C for the tap update

The servo holds every region used by a table access open from at least two cycles before tbl_req until the read data is taken. The adaptation engine drives the pd_tap SRAMs and multipliers and the capture SRAMs through ports of pd and capture that only the adaptation unit uses.

Data path and latency
---------------------

The predistorter pipeline counts edges after the interpolator output register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - magnitude, first step
   * - 2
     - index register at the gain SRAM address pins
   * - 3
     - SRAM read
   * - 4
     - read data register at the SRAM output pins
   * - 5
     - multiplier partial products, reduced to a sum and a carry vector
   * - 6
     - products, each half added on its own
   * - 7
     - complex combine
   * - 8
     - tap sum
   * - 9
     - rounding and saturation to 14 bits
   * - 10
     - DAC port register

The latency from interpolator output to DAC port is 10 cycles against the limit of 11, and it is fixed. Tap m is tap 0's pipeline fed with the sample and index delayed by m cycles, so every tap's product reaches the sum at the same edge.

Burst schedule
--------------

The servo asserts burst_open in the cycle whose time is t1 - 20. The framer, interpolator, predistorter and capture unit sample it at the next edge, and every later step counts from that edge. The first DAC sample is therefore driven after edge t1.

.. list-table::
   :header-rows: 1

   * - Edge after burst_open
     - Event
   * - 1
     - burst_open sampled. The framer loads SPREAD and CODE_SEED and requests word 0 of the oldest complete half. The interpolator loads f and clears its window
   * - 3
     - first tap read, phase f
   * - 5
     - chip 0 in the framer's chip register
   * - 6
     - chip 0 enters the window as the read data of sample 0 arrives
   * - 10
     - x(0) in the interpolator output register
   * - 19
     - y(0) in the predistorter output register
   * - 20
     - dac(0), time t1

The epoch arithmetic E + R - P runs in the framer region over two cycles with 16-bit adders, so that its flip-flops are gated. The epoch word is popped at edge p, its t1 and f are ready in cycle p + 2, the cycle in which the servo takes it, and the burst is armed from edge p + 4. The check t1 - time >= 64 then leaves at least 44 cycles before burst_open. From a closed framer region the epoch is taken 9 clk_dac cycles after its transfer on the stream port. The time base is kept as two 16-bit halves with a registered carry.

Framer
------

.. list-table::
   :header-rows: 1

   * - Edge after burst_open
     - Stage
   * - 1
     - half, SPREAD and seeds loaded, word 0 requested
   * - 4
     - word in the SRAM read data register
   * - 5 + 30c
     - chip c loaded, code registers advanced
   * - 5 + 30N
     - chip register empty, generator stops

Word w + 1 is read in the cycle after the last chip of word w is loaded. That read takes the SRAM port from the stream for one cycle.

Interpolator
------------

.. list-table::
   :header-rows: 1

   * - Edge after the tap read request
     - Stage
   * - 1
     - SRAM pin registers, address p = (j mod 30) 16 + f
   * - 2
     - SRAM read
   * - 3
     - read data register, window shifted at the first sample of each chip
   * - 4
     - signed-or-zero terms added in pairs (4 x 17 bits a rail)
   * - 5
     - 2 x 18 bits
   * - 6
     - 19 bits
   * - 7
     - last carry, sat16, output register

A negated tap is formed as the inverted tap. The missing 1 of each enters as the carry-in of a later adder (four at stage 4, two at stage 5, one at stage 6, one at stage 7).

Table access and passes
-----------------------

A table access is granted in cycle g when no burst is active, none is armed to fall due within 65 cycles (soon), no pass runs or is starting, and, in a cycle in which time_sync restarts the count, the restarted count does not bring the armed burst within soon's window. soon still holds the old count's value in that cycle, and the same term holds back the start of a pass. time_sync held high therefore delays neither, unless the armed burst stands within the window. While an access waits, the cycle after a time_sync disarms a burst for which soon is still set from the old count and raises EPOCH_DROPPED, so a train of time_sync pulses cannot hold the burst and the access back. Its regions open from g + 2, tbl_req is driven in g + 4, and acc_done comes in g + 8. A pass opens the adapt, tap and capture regions two cycles before adapt_start. adapt_abort is issued the cycle after an armed burst comes within 64 cycles of opening. An epoch is armed at least 44 cycles before its burst_open, so the abort comes more than the 16 cycles that the adaptation unit needs ahead of the first x_valid.

Predistorter and adaptation pipeline
------------------------------------

pd computes the magnitude index once and keeps a line of samples, indices and valid bits. Tap m takes entry m of the line for its gain read. Its multiplier operand a is a register in pd, loaded with the sample that enters entry m + 3 in a burst and with the step's error in a pass, so the mode select lies ahead of that register and every tap product reaches the sum on edge 8. The line holds PD_TAPS + 2 entries. Operand b is the gain read data in a burst and conj(r) from entry m in a pass, selected by four mode registers in the tap, one for each byte of b, so that no select drives more than eight multiplexers. The line moves every cycle in a burst and is cleared by burst_open. In a pass it moves once per step and is cleared when the update starts and again at the first edge after the update ends, which the tap region's registered enable still passes. A valid bit left in the line would make its tap read the table again on every edge of a later table access that opens that tap's region alone. Each product leaves the tap as separate high and low halves, which keeps every adder in the tap sum and the rounding under 21 bits. The multiplier (rtl/pd_mul.sv) reduces the sixteen signed partial products of each real product and the constant of their sign terms to a sum and a carry vector through six levels of 3:2 compressors, with no carry-propagate add before its register. The next stage adds the two vectors' low halves to a 17-bit result and their high halves to a 16-bit result without the low half's carry, so each product is high x 2^16 + low exactly, and the complex combine adds the halves apart. The q low half is biased by -2^17 (its top bit inverted) so that it fits 18 signed bits, and its high half takes +2 in return. This split replaced two byte-wide partial products per product, whose first stage ended in a 24-bit carry chain and missed by 0.756 ns routed at PD_TAPS 3 (run pd3-route-1).

In the update each tap reads its gain on the step cycle and multiplies e by conj(r) at the same time, because neither operand comes from the SRAM. The step d and the clamp follow on the fourth cycle, and the write-back goes in the odd cycle between two reads. Steps are issued every two cycles with no gap, so the reads of the next two steps are issued before a write lands. A step whose index equals that of one of those two earlier steps takes that step's new gain instead of the SRAM data. The latest step wins, so the tables end as if every update were applied one after another.

.. list-table:: Update pipeline of one tap, from the step in cycle c
   :header-rows: 1

   * - Cycle
     - Stage
   * - c
     - gain read at the index, e and conj(r) into the multiplier
   * - c + 1
     - pin registers, partial products, index compare with the two previous steps
   * - c + 2
     - SRAM read, products
   * - c + 3
     - read data, complex combine, q >> (13 + MU)
   * - c + 4
     - old or forwarded gain, (2G + 1 + t) >> 1, clamp to -C to C
   * - c + 5
     - write-back presented, array updated at the end of c + 6

An adaptation pass runs a fixed sequence: 512 - B pair reads for the correlation, 4 cycles to drain, 32 cycles of search that shift the sums towards lag 0 and clear them, one result cycle, then one pair read every two cycles for 512 - L steps and 12 cycles of drain. Pairs 0 to 30 only fill the sign history, and every lag accumulates from pair 31 to the last, so that all 32 sums have 481 - B terms. A pass therefore takes (512 - B) + 2 (512 - L) + 48 cycles with a valid lag and (512 - B) + 39 without one, 1,584 at most. After an abort in the correlation or the search the next pass first spends 32 cycles clearing the sums. adapt_busy falls 2 cycles after the last gain write has landed, which leaves the servo's registered enable time to keep the tap regions clocked. After adapt_abort no further step is issued, and adapt_busy falls within 9 cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - u_framer.u_buf
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - two halves of 128 message words
   * - u_interp.u_taps0, u_taps1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - taps 0 to 3 and 4 to 7 of each phase
   * - u_pd.tap[m].u_tap.u_gain
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - complex gains of tap m by magnitude index
   * - u_capture.u_ref, u_fb
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - reference and feedback samples

At the slow corner the 512-word macros give read data 6.4 ns after the clock (5.1 ns for 256x32). With the 5% derate and 0.246 ns of uncertainty only about 1 ns of the 8.169 ns period remains, which is why every macro pin has its own register.

Constraints
-----------

The block is timed in two modes. In functional mode clk_dac and clk_adc have a period of 8.169 ns and clk_bb 20 ns, with setup uncertainty of 3% of each period and 0.05 ns of hold uncertainty. In shift mode all three run at 40 ns with 1.2 / 0.05 ns. test_mode and scan_en are held high, which opens every clock gate and passes each reset port straight through, and the resets are held released.

Cells and nets are derated by 5% early and late. Every input is driven by sg13g2_buf_4 and every output carries 20 fF. Port budgets count from the mean clock arrival at the registers, except the ADC port: its data arrives with clk_adc, so its 0.8 to 3.7 ns window counts from the clk_adc pin in functional mode. Scan chains 0 to 5 shift on clk_dac, chain 6 on clk_adc and chain 7 on clk_bb, and the tester takes 40% of the chain's period on each side (16 ns in shift mode).

Every crossing is bounded to one clk_dac period with no hold check. That covers the synchronizer first stages, the stream FIFO words, the register port's held request and answer, and the rate-matching FIFO entries. The one tighter bound is the write pointer MSB's path to its two first stages, 1.0 ns with no hold check, since the copy selection counts on the toggle reaching them soon after the clk_adc edge (Crossings). Each reset port is bounded in the same way to its own synchronizer. The clk_dac reset's clear of the clk_bb copy of rd_up is bounded to one clk_dac period with no removal check, since the copy's data is 0 whenever that reset is released. There are no clock groups, no multicycle paths and no false paths other than the hold checks of these bounded crossings. In the flow scan_en is left free, so that hold repair also covers the shift paths, and sign-off holds it by case analysis in each mode.

Budgets
-------

The main paths are sized at the slow corner with the 5% derate and the clk_dac setup uncertainty of 0.246 ns.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - SRAM read data to its register
     - 8.169 - 0.246 - 1.05 x 6.4 (512 words) - 0.35 (register setup) = 0.85 ns for the wire and the clock offset between the macro and the register. The SRAM clock pins are placed about 0.2 ns ahead of their data registers to add to it. The 256-word macro (5.1 ns) has 2.2 ns.
   * - Regional enable to its clock gate
     - the enable register's clock at about 2.5 ns plus clock-to-output and wire, against the next edge at the gate, whose clock arrives at 0.3 to 0.9 ns: 8.169 + 0.3 - 2.5 - 0.246 = 5.7 ns before wire and gate setup
   * - ADC input to its register (source synchronous, from the clk_adc pin)
     - Setup: data 3.7 ns late against the next edge at the register leaves over 4 ns at any branch insertion below 1 ns. Hold: data 0.8 ns early against the same edge, so the branch insertion plus the register's hold time and 0.05 ns of uncertainty must stay below 0.8 ns plus the input wire. Sign-off read 3 ps of hold at the slow corner with the branch at 0.81 to 0.90 ns (run route-3) and 0.494 ns slow, 0.643 ns fast with the branch at 0.44 to 0.47 ns (run route-4), with setup slack of 4.29 and 4.26 ns. The upper end of the window, 0.75 ns, keeps about 0.2 ns of hold; the lower end only bounds the branch against the rest of clk_adc, which skew and sign-off's port-register check hold within 0.5 ns.
   * - DAC port
     - 3.3 ns of output delay from the mean register clock: the DAC registers' clock-to-output, output buffer and wire (about 0.9 ns) must fit in 8.169 - 3.3 - 0.246 = 4.6 ns
   * - Stream and register ports (clk_bb, 20 ns)
     - 9 ns in and 10 ns out leave 10.4 ns and 9.4 ns for the logic at each end after 0.6 ns of uncertainty
   * - Crossings and reset inputs
     - at most one clk_dac period, 8.169 ns, with no hold check
   * - Write pointer MSB to its two synchronizer first stages
     - at most 1.0 ns, with no hold check

Floorplan
---------

The floorplan is sized from the synthesis at PD_TAPS 2 (run place-2 in runs/).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells without synthesis buffers
     - 45,946 cells, 618,843 um2
   * - Flip-flops, each replaced by its scan twin
     - 4,782
   * - Standard cells with scan
     - 688,255 um2
   * - SRAMs (seven)
     - 668,573 um2

At the starting utilization of 53% the core needs 2,560,053 um2, and with a height 1.6 times the width the core is 1264.9 um wide. The widest macro row is the framer SRAM beside interpolator SRAM 0, 416.64 + 20 + 784.48 = 1221.1 um. The east macro column (capture pair and gain SRAMs with their channels) is 1849.0 um tall, which needs 1155.6 um of width at the same aspect ratio. Utilization therefore binds. The core is 1265.28 x 2026.08 um on the site and row grid, and the die is 1285.44 x 2048.76 um with a 10 um margin.

Every macro has a keep-out of 10 um, and facing pin edges are at least 80 um apart, because the 49 um slot of the first plan was too narrow for the north-south wiring. A channel is the logic it holds spread over the channel's length at 55% density, plus both keep-outs. The table gives the channels of release 1.2, which the later floorplans widen as described below.

.. list-table::
   :header-rows: 1

   * - Channel
     - Logic
     - Width
   * - Interpolator, between u_taps0 and u_taps1
     - 78,871 um2
     - 133.4 um
   * - Capture, between u_ref and u_fb, where the east pins enter (59 pins two tracks apart over 49.6 um)
     - 75,705 um2
     - 128.8 um
   * - Gain, between the two gain SRAMs
     - 180,052 um2
     - 278.8 um

.. list-table:: Macro placement (lower-left corner in die coordinates)
   :header-rows: 1

   * - Instance
     - Orientation
     - x (um)
     - y (um)
   * - u_interp.u_taps0
     - R0
     - 490.56
     - 1844.64
   * - u_interp.u_taps1
     - MX
     - 490.56
     - 1519.56
   * - u_framer.u_buf
     - R0
     - 10.08
     - 1916.46
   * - u_capture.u_ref
     - R0
     - 858.72
     - 1088.64
   * - u_capture.u_fb
     - MX
     - 858.72
     - 767.34
   * - u_pd.tap[0].u_tap.u_gain
     - R0
     - 858.72
     - 480.06
   * - u_pd.tap[1].u_tap.u_gain
     - MX
     - 858.72
     - 11.34

The table gives release 1.2's floorplan. The current floorplan keeps the die and moves three macros, as the following paragraphs give.

.. list-table:: Current macro placement where it differs (lower-left corner in die coordinates, run place-6)
   :header-rows: 1

   * - Instance
     - inbound_tx x, y (um)
     - inbound_tx_pd3 x, y (um)
   * - u_interp.u_taps1
     - 489.60, 1379.70
     - 587.52, 1530.90
   * - u_capture.u_ref
     - 857.76, 1168.02
     - 955.68, 1319.22
   * - u_pd.tap[0].u_tap.u_gain
     - 857.76, 555.66
     - 955.68, 635.04

The capture channel also holds the ADC and DAC ports' logic spread over the capture macros' own width (416.6 um), since those registers stand at the channel's east end between the two macros, which are open only to the west. That makes it 210.6 um at inbound_tx and 218.8 um at inbound_tx_pd3 (the ports' 43,679 and 45,548 um2 at 55%, plus both keep-outs). The feedback macro keeps its place below the mid-point, and the channel grows north (run place-5).

The kit's SRAMs carry their signal pins along one long edge, which faces down in R0 and up in MX. Two gaps of the east column therefore have no pin on either facing edge: between the upper gain row and u_capture.u_fb, and between u_capture.u_ref and u_interp.u_taps1. No wire crosses such a gap and no logic can use it, so the macros stand there at their two keep-outs, 20 um apart, and the height goes to the channels. u_taps1 stands one gap above u_capture.u_ref, and the interpolator channel takes the rest of the north band up to 150 um beyond the channel that its logic needs spread over the core width (130.0 um at inbound_tx, 126.5 um at inbound_tx_pd3). The interpolator's logic stands over the tap SRAMs' width (784.48 um) only, where it needs about 197 um. Height beyond that raises u_capture.u_ref, and u_taps1 with it, so that the capture channel grows north of the mid-point. At inbound_tx the channel's spare is 143.6 um and nothing moves: the interpolator channel is 273.6 um and the capture channel 209.3 um. At inbound_tx_pd3 the spare was 215 um, and with the whole of it in the interpolator channel (341.6 um, run pd3-route-4) placement drew 198 of u_adapt's registers and 48 of u_pd's into the channel east of u_taps1's west end; u_adapt's cones then crossed the macro, and the routed setup slack moved by 0.3 ns from one ECO pass to the next. The capture pair's upper macro is now raised 64.1 um, the capture channel is 281.2 um and the interpolator channel 277.4 um, and those counts fall to 118 and 0 (run place-7). u_adapt reads both capture macros, so the extra capture channel lies beside its sources. The gain channel takes the room down from u_capture.u_fb: 353.3 um at inbound_tx and 432.7 um at inbound_tx_pd3 (287.5 and 408.6 um for its logic, where release 2.0 cut the derivative's to 373.7 um).

Every SRAM faces its pin edge to a logic channel, no pin edge faces another macro, and every macro is flush with the core edge to within one site or row of the placement grid. The framer SRAM sits alone at the north-west corner with the framer below it and about 470 um of open logic between it and the interpolator pair. The macros are found by master name and instance path, so the same script places two to four gain SRAMs.

The pins are placed by edge. On the west edge (Metal3) clk_bb is at the mid-point, with the stream port and rst_bb_n above it and the register port below it. On the east edge (Metal3) clk_dac and clk_adc are at the mid-point, with the DAC port, time_sync and rst_dac_n above them and the ADC port and rst_adc_n below, all inside the capture channel. On the south edge (Metal2) are test_mode, scan_en and the scan ports, west of the gain SRAMs. Signals route on Metal2 to Metal5, and Metal1 carries only cell pins and rails.

The DAC output and ADC input registers are held beside their east pins through global placement, so that the port paths and their clock wires stay short. Every port that switches meets a buffer of its own beside its pin (sg13g2_buf_2), put in before global placement and, for the scan ports, after stitching; the net between pin and buffer is held untouched, so that no repair takes the buffer out. The clock ports feed their trees' first buffers.

The global placer sees a net as a straight line, but no wire crosses an SRAM north to south, since the macros block Metal1 to Metal4 and Metal5 runs east to west. Logic placed in a gap without pins reaches its SRAM and its neighbours only round a macro's west end. In run route-5 the worst setup path ran from the gain channel into such a gap and back, and the clk_adc FIFO spread into both gaps. The two gaps are blocked for standard cells. The rest of the logic is placed freely, except the rate-matching FIFO's write side (the write pointer and the eight entries, 195 registers). It is held through global placement in the capture channel's east end below the mid-point, in front of the ADC pins, and freed before scan stitching. Placed freely, whole bit columns of it were pushed south over u_capture.u_fb into the gain channel, and the clk_adc tree reached them late. Earlier ways of keeping it together failed: an exclusive fence stopped the global placer (GPL-0305), drawing the flops together after placement left 2,912 global-route overflows (runs/route-6a.rst), and holding them in the narrower channel of release 1.2 overflowed too (runs/place-4.rst). pd's 31 magnitude registers (mag_max and mag_half) are held the same way, in one block beside u_taps1's west end. They take the interpolator's output from the channel north of u_taps1 and give the gain index to tap 0's SRAM far to the south, and the straight line between the two crosses u_taps1. Placed freely at inbound_tx_pd3, they and their comparison cone were split across the macro, 130 to 220 um east of its west end, and the extraction read the path from u_interp.x_i to them at -2.525 ns (run relayout-4-pd3). Beside the west end both legs of that path have a free L-shaped way.

With a 130 um interpolator channel, about 290 of the interpolator's 550 registers and their adder stages were placed south of u_taps1 while their inputs lay in the channel north of it, and their nets ran round its west end (runs route-4a to route-4d, tx-route-2). In the current floorplan 24 registers at inbound_tx and 7 at inbound_tx_pd3 lie south of it, and no cell (12 at inbound_tx_pd3) lies south of it on a cone between registers north of it (run place-6, scripts/place_report.tcl).

Power grid
----------

Metal1 rails of 0.44 um follow the rows. TopMetal1 straps 2.2 um wide, at a pitch of 75.6 um, carry VDD and VSS and are the block's supply pins. The rails join them through the full via stack.

The SRAM supply pins (VDD!, VDDARRAY! and VSS!) run upright on Metal4. VDD! covers only the 38.8 um next to the pin edge. A macro grid of Metal5 straps crosses them, 2.0 um wide with a VDD and VSS pair every 16 um and 4 um between the two nets, so that at least two pairs land on VDD! in either orientation. The Metal5 straps join TopMetal1 above. Every macro supply pin has at least 144 Metal4 vias, and both nets pass check_power_grid.

At placement the static drop estimate is 0.60% on VDD, from the flow's own analysis with default activity (56 mW at the slow corner) and the TopMetal1 straps as sources, against the limit of 2.5%. The sign-off figure comes from the workload's activity on the routed design.

Routing and hand-off
--------------------

Signals and clocks are routed on Metal2 to Metal5. Metal1 holds the cell pins and rails, and Metal5 and TopMetal1 carry the grid, so no signal runs above Metal5. Global routing uses a third of the Metal2 capacity, half of Metal3 and 85% of Metal4 and Metal5, because Metal2 and Metal3 carry the pin access, and it must finish with no overflow. The router widens a net's search box only a little in each congestion iteration, so a connection that a macro blocks on both of its L-shaped ways, such as a gate in the interpolator channel driving one in the capture channel, can stay over capacity however long it runs. When the first global route leaves overflow, a repair buffer whose loads all lie behind a macro moves beside its input's driver where that has a free way, and on each net of the congestion report the loads cut off from the driver get a buffer beside the crossed macro's end, from where both have free ways, for up to three rounds of routing (flow/route.tcl, flow/ways.tcl). After the global route, slew, capacitance, setup and hold are repaired on the global routes. At inbound_tx_pd3 the magnitude registers' setup is repaired there against 1 ns more uncertainty than the clock's, because their cone runs round u_taps1's west end in the bundle between the channels, and its extraction read 0.47 to 1.17 ns worse than the repaired global routes (runs relayout-5-pd3 and relayout-6-pd3, and a placement trial). Antenna diodes (sg13g2_antennanp) are inserted on the global routes with a 30% ratio margin. A net still over the limit after detailed routing gets a diode and is routed again, for at most two rounds. Detailed routing must end with no violation. The rows are filled with sg13g2_fill_1, _2, _4 and _8 only, because the decap cells can break Metal1 spacing rule M1.b against routed wires.

A timing ECO on the routed database (flow/eco.tcl) repairs slew, capacitance, setup and hold with the extracted parasitics, routes every signal net again, and keeps its result only when the route stays clean. It runs three times, each on the extraction of the pass before. The first two repair with margins (capacitance from 270 fF, setup 0.02 ns, hold 0.03 ns); the last mends only what misses a limit and keeps the routes as they are when it finds nothing. Every pass first reads the drivers on failing setup paths whose output slew passes 0.35 ns on the routed extraction, before any repair, and strengthens them: a buf_1 to buf_4 becomes a buf_8, another gate gets a buf_8 beside it. A repair buffer is never a buf_1. The resizer times a net that it changes on its placement estimate, which takes the straight way across an SRAM, so each pass is timed again on the extraction of its own routes and hands them on only when they leave no larger setup miss than at its start and add no hold miss; otherwise it hands on its input (run eco-4: tx-route-2's last pass, -2.701 ns at its start, reads +0.017 ns routed with its four weak drivers strengthened). scripts/eco_passes.py reads each pass's slack at its start, on its estimate and routed. A driver over the capacitance limit gets a buffer halfway to its loads, or, where its loads lie more than 300 um apart, one for each group of them. Where a macro stands on both L-shaped ways between the driver and the loads, the buffer stands beside the crossed macro's end instead, and where the halfway point lies on a macro, halfway along a free way: a buffer legalized back beside its driver left a two-pin net across u_taps1 and u_capture.u_ref that the incremental global route could not place (run relayout-4-pd3, GRT-0232). repair_design leaves alone a net that case analysis holds constant, so test_mode's case analysis is lifted for the electrical repairs of placement, routing and the ECO: its net, a buf_2 driving 0.70 pF over the die's height, missed sign-off's slow-corner slew limit once the last pass added two antenna diodes (run relayout-2). Clock nets are left to the tree stage: the ECO splits a clock buffer over the fanout limit and upsizes one whose flops see more than 0.17 ns of slew at the slow corner, and puts no repair buffer on a clock net. Three clock moves are made once, by the first pass that a database meets (a mark in the database), so that the passes after it repair what they shift. A clk_dac leaf whose earliest flop reads under 2.26 ns at the slow corner, with room below the window's end, gets a pad buffer ahead of it, since the routed tree came out up to 0.03 ns earlier than the tree stage's estimate (run route-13). The first stages of the write pointer MSB's two synchronizers, with their buffers and the inverter that clocks the falling-edge stage, move to the MSB's flop, so that the 1.0 ns bound holds on the short wire and the stages' own outputs take the long one (run route-14). The tree stage makes this move before it builds the tree, so that its balance sees the stages where they stand; made only after routing, it put a buffer below a balanced leaf and u_msb.stage1 at 2.730 ns (run tx-route-2). The early-leaf step reads a flop behind a clock inverter from the falling edge, as the clock report does. An SRAM whose read path keeps under 0.15 ns of setup slack at the slow corner loses the pad buffer nearest its clock pin on the branch that clocks it alone, when its inputs keep over 1 ns of setup slack, its read data over 0.5 ns of hold at the fast corner, and its clock pin stays at 2.25 ns or later: this gives back part of the planned lead of the SRAM clock pin over its flops where the balance left none. In run route-14 u_interp.u_taps1's clock pin read 2.542 ns against its flops' 2.375 to 2.542 ns; in run route-15 the step removed one pad (0.139 ns), the pin read 2.421 ns against flops at 2.380 to 2.467 ns, and the read path met setup by 0.022 ns at sign-off. The full lead of 0.2 ns is not reached on this pin. A tree pad ahead of a clk_dac branch whose latest sink reads 2.64 ns or later on the routed extraction is removed by the first pass, when its earliest sink stays at 2.25 ns or later without it and the setup into its sinks and the hold from them allow the earlier edge: in run relayout-3 the routes left 294 adapt flops behind pad_104 at 2.726 ns, over the window. An SRAM data output may drive only 64 fF, so every pass, the last one too, gives an output whose routed net passes 85% of that a buffer beside the pin which takes the whole net, read on the extraction of the pass before: in run relayout-3 the last pass's route took u_capture.u_ref's A_DOUT[13] from 60.8 to 65.3 fF.

.. list-table:: Hand-off views (build/flow)
   :header-rows: 1

   * - File
     - Content
   * - 8_final.odb, 8_final.def
     - routed and filled database
   * - 8_final.v
     - netlist without fill cells
   * - 8_final.gds
     - stream with the kit's cell and SRAM layouts merged
   * - views/inbound_tx.lef
     - abstract
   * - views/inbound_tx_slow.lib, _typ.lib, _fast.lib
     - timing models of the functional mode, one corner a session, without the input driving cell
   * - views/inbound_tx.spef
     - parasitics extracted with the platform's rules
   * - views/inbound_tx_func.sdc, _shift.sdc
     - constraints of each mode as read

IQ_SWAP
-------

CTRL bit 4 (IQ_SWAP) exchanges the DAC port's rails for a burst (register map in doc/interface.rst). csr's CTRL register holds the bit and its read-back. The DAC port keeps burst_swap, a copy of IQ_SWAP that loads only while y_valid is low, and burst_swap selects the predistorter's Q sample for dac_i and its I sample for dac_q ahead of the DAC registers, so the 10-cycle latency is unchanged.

Release 2.2 added these cells to release 2.1's routed databases by a functional ECO. eco/iq_swap.patch, flow/iq_swap.tcl, eco/*.json and signoff/inbound_tx_iq_swap.toml with signoff/inbound_tx_pd3_iq_swap.toml hold that ECO with its targets and run at commit 2ffed6f, beside the make targets of that commit (runs/release-2.2.rst). They are not part of the present build, which synthesizes IQ_SWAP from the RTL.
