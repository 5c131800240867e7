Design review
=============

The plan was reviewed against the statement of work before design work started, and a second time later. Each finding below was shown with a concrete failing case. The table gives the case, its severity, what was done, and the bench run or flow run that covers it. Bench runs are named by their +test argument in design.json.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Regions opened only by the burst schedule never open: bb_rx fills with a message and its epoch behind the closed framer region, and table loads and passes hit stopped clocks.
     - high
     - Each enable register is set by the schedule or by registered demand: framer while bb_rx is not empty, any region for a table access to it, adapt, capture and taps for a pass.
     - workload (from idle: message then epoch), registers (table load then readback), adapt (pass after a burst)
   * - DR-2
     - The rate-matching FIFO behind the capture gate starts each burst at another separation, so the capture latency and the measured loopback delay move by whole samples.
     - high
     - Own feedback region open whenever FB_EN is set and both resets are released, one-step centring, n-of-m corrections never during a capture, S from 2 to 6, loss detection, LOOP_VALID cleared on every re-centre, capture latency stated as a number.
     - feedback (phase offsets, stop and restart, equal capture latency on consecutive bursts), reset_adc
   * - DR-3
     - A read-modify-write pass on single-port gain SRAMs with pin registers reads a stale gain when consecutive pairs share an index, and serializing costs 2,048 cycles for the update alone.
     - high
     - Fixed pass schedule (one correlation read, then all tables in parallel at two cycles a pair on the tap multipliers) with same-index forwarding.
     - adapt (long runs of equal indices against the model), FIGURE adapt_cycles in workload
   * - DR-4
     - Two-level chips leave the previous burst's chips in the interpolator window and stale samples in the delay line.
     - high
     - Three-level chips, window and delay line cleared when a burst opens, 7 empty chips after the last data chip.
     - workload and timing (back-to-back bursts and a burst after rst_dac_n compared sample by sample)
   * - DR-5
     - The ungated flop budget gives 89.7% gated flops, under the 90% target.
     - medium
     - reg_port's clk_dac side behind its own gate, csr holds settings and status only, ungated flops listed bit by bit.
     - first-synthesis flop report (92.3% at PD_TAPS 2), gated-share script on the placed design in CI and on the routed database (92.3%)
   * - DR-6
     - A reset of one side leaves half a message counted in the framer, so a restarted or continued message is sent corrupted.
     - high
     - Start word kind, partial half dropped on a new start, a far-side reset or 128 words, with an error bit.
     - messages, reset_bb
   * - DR-7
     - An asynchronous reset assertion changes Gray pointers and SRAM pin registers mid-cycle.
     - high
     - Far-side resets reach each crossing unit through a synchronizer, Gray pointers clear only with both sides in reset, SRAM pin registers use a synchronous reset.
     - reset_dac, reset_bb (table contents checked after resets during writes), crossings check in sign-off
   * - DR-8
     - A time base started by a reset release is a cycle early or late, and restarts after rst_dac_n while the receive time base runs on.
     - high
     - time_sync clears the time base, no burst before the first time_sync after rst_dac_n, late starts dropped and flagged.
     - timing, reset_dac, epochs
   * - DR-9
     - The north band left a 49 um slot for all north-south wiring.
     - high
     - The north band holds only the interpolator pair and the framer SRAM, the capture pair sits at the east edge, the gain SRAMs alone in the south-east, and the core width covers the widest macro row with its channel.
     - placement and global route with no overflow (runs place-3, route-2 and route-3), floorplan check script in CI; runs route-3a and route-3b, which held the SRAM pin registers at their pins, overflowed over u_taps1
   * - DR-10
     - The clk_dac insertion window fails with early SRAM clock pins and cannot hold at the fast corner.
     - high
     - Leaves at 2.45 to 2.6 ns at the slow corner with SRAM pins no earlier than 2.2 ns, the window held at the slow corner and the fast figure reported beside it, skew held at both corners.
     - per-region clock report (scripts/clock_report.tcl): met at the tree stage; on the routed, extracted database of run route-3 skew is met (0.567 ns slow, 0.321 ns fast) and insertion misses at u_taps1's clock pin (2.796 ns against 2.7), listed open

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - R2-1
     - Adding the fractional offset to the phase index moves the pulse earlier, so the first chip's centre lands at the integer start minus the fraction instead of plus it.
     - high
     - Fixed in the specification before the RTL: the first sample is at ceil(A / 16) - 120 and the offset is 16 ceil(A / 16) - A, so the centre lands at A / 16.
     - timing (centre of the first chip measured from DAC samples at three offsets)
   * - R2-2
     - A burst falls due while a pass or a table access is using the gain tables and multipliers.
     - high
     - Fixed: a burst stops a running pass at the end of an update before its first sample reaches the predistorter (ADAPT_INCOMPLETE), and a table access starts only when no armed burst falls due within 65 cycles. A time_sync taken while an access waits drops such a burst, so a train of time_sync pulses cannot hold the access, and time_sync held high holds an access or a pass start back only while an armed burst stands within that window of the restarted count.
     - adapt (pass stopped by a burst), registers (table access during a burst), extra bench runs access_behind_bursts, access_under_time_sync_train, held_time_sync and gain_tables
   * - R2-3
     - rst_dac_n asserted just before an edge clears the SRAM pin feeders and the gate enables unevenly, so a half-cleared write is stored.
     - high
     - Fixed: the clk_dac reset is asserted as well as released on clock edges, and the regional enable registers reset to 1, so every region is clocked while the reset is asserted.
     - reset_dac (reset at several offsets during table writes and during a pass, tables checked)
   * - R2-4
     - A third message while both halves are full blocks the epoch that would free a half.
     - high
     - Fixed: the framer reads and discards the new message (MSG_DISCARDED), so epochs always reach the servo, and STATUS shows the number of full halves.
     - messages
   * - R2-5
     - An epoch word in sixteenths overflows 32 bits after 2.2 s, and a start just past a counter wrap looks late.
     - high
     - Fixed: times are 28 bits of cycles and 4 bits of fraction, and compared as a signed difference modulo 2^28 cycles.
     - timing (epoch near the 2^32 wrap of the time word)
   * - R2-6
     - The capture latency varies by one sample with the clk_adc phase, so the path delay reads one sample off on some boards.
     - medium
     - Fixed: FB_PHASE in FB_CTRL gives the clk_adc phase in sixteenths. The read side samples the write pointer's MSB on the clk_dac edge, rising or falling, further from its toggle, and places the read pointer so that the capture latency is 16 (S + 2) - FB_PHASE sixteenths at every re-centre. LOOP_DELAY is 16 (lag - 10) minus that latency. Reviewed again below.
     - capture phase run (scripts/capture_phase.sh: a synchronizer model that resolves at random within 150 ps of its sampling edge, all 16 phases, 8 re-centres each, LOOP_DELAY checked twice a phase; seen to fail on the RTL before the change at phase 0), feedback

Review of the capture-phase change
----------------------------------

The change for R2-6 was reviewed as the plan was: a separate review, which had no part in the change, worked from the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - Every re-centre or drift correction cleared LOOP_VALID, so the servo dropped the whole measured path (392 sixteenths at S = 4, FB_PHASE = 8, lag 40) until the next pass after a captured burst.
     - high
     - Fixed: LOOP_DELAY now holds the external path alone, so a re-centre or correction leaves LOOP_VALID as it is. Only the register reset clears it.
     - capture phase run (LOOP_VALID kept across re-centres), feedback
   * - P-2
     - The pass took L from FB_CTRL as it stood when the pass ran. S changed during a capture, or FB_PHASE changed and applied by an FB_EN toggle before the pass, gave a LOOP_DELAY 15 or 16 sixteenths off, marked valid.
     - medium
     - Fixed: S and FB_PHASE take effect only at a re-centre, and the values in effect during a capture are kept with it for its pass.
     - capture phase run
   * - P-3
     - The block does not track the phase. A phase that drifts past the chosen edge brings back a one-sample change of L between re-centres.
     - medium
     - Stated limit, not built: the interface requires FB_PHASE to be calibrated again, and FB_EN cleared and set, when the phase moves by more than one sixteenth or clk_adc restarts at another phase. The integration notes name the calibration.
     - none (a limit of the specification)
   * - P-4
     - LOOP_DELAY has the resolution of the lag, a whole sample, so it is up to 8 sixteenths off the external path.
     - medium
     - Stated, not built: the interface gives the 8-sixteenth accuracy. Interpolating the correlation peak is not part of this change.
     - none (a limit of the specification)
   * - P-5
     - The kit has no falling-edge flip-flop. The falling-edge stage becomes a flop behind a clock inverter, and inside a scan chain it would shorten the shift by one cycle.
     - medium
     - Fixed: the stitch leaves flops clocked through an inverter out of the chains, with their scan inputs tied low, and the scan shift check accepts only such a flop on no chain.
     - scan shift check of make signoff
   * - P-6
     - With the copy loaded at the re-centre, the centring wrap was seen on the old copy, so the new copy saw a second wrap one cycle later and dropped the lock.
     - low
     - Fixed: the copy and S in effect load every cycle while the read side is not locked.
     - capture phase run (16 phases, FB_PHASE written while unlocked)
   * - P-7
     - With the falling copy at FB_PHASE 0 to 5, entries were read one cycle sooner than with the rising copy. At S = 2 an entry was read 0.69 cycles after it was written once one slip had happened.
     - low
     - Fixed: with that copy the expected read pointer is one entry lower, so every entry is read S + 2 clk_dac edges after it was sampled for every FB_PHASE.
     - capture phase run (L the same formula at all 16 phases)
   * - P-8
     - The phase margins assume the MSB reaches the synchronizers soon after the clk_adc edge, but the crossing was bounded only to one period.
     - low
     - Fixed: the wire from the MSB register to both first stages is bounded to 1.0 ns, and the plan derives the offset range from that bound.
     - sign-off's slack and constrained checks

Closure classes
---------------

The misses of run route-3 were taken by class, each at its cause. The table says what was found and done, and the run or test that covers it; figures are sign-off's unless marked.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Class
     - Case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The estimate before routing read -0.088 ns where sign-off read -1.494 ns: the platform gives vias a tenth of the kit's resistance and writes it into the database, the flow extracted at nominal capacitance for both corners, and single nets run to 2.8 times their estimate.
     - high
     - Vias at the tech LEF's resistance, layer resistance from its sheet resistance, corner capacitance 1.12 and 0.88 as sign-off's, extraction files per corner that equal sign-off's net for net, repair margins for the spread.
     - run calib-2 (runs/reports/calib2_*.txt); route-4 (after repair on the global routes -1.182 ns against -1.405 ns extracted)
   * - C2
     - The u_interp.pair_q to quad_q carry chain ran round the west end of u_taps1 (-1.494 ns).
     - high
     - Four placements that kept the interpolator north of the strip south of u_taps1 failed (global-route overflow over the SRAM, the chain re-forming, channel congestion, predistorter paths at -2.37 ns). Placement stays free but for two gaps between SRAMs whose facing edges carry no pins, which are blocked: the worst path of route-5 had run through one. Closed in run route-6: setup +0.007 ns and hold +0.021 ns at sign-off. Run route-9's ECO put buffers on the interpolator's clock nets and missed hold (-0.154 ns); the ECO now leaves clock nets alone. Run route-14: hold met (+0.034 ns), setup -0.001 ns on one endpoint, u_taps1 A_DOUT[10], whose SRAM clock pin stands level with its read-data flops instead of 0.2 ns ahead. The first ECO pass now removes the pad nearest an SRAM clock pin whose read path keeps under 0.15 ns. Closed in run route-15: setup +0.022 ns (u_taps1 A_DOUT[25]) and hold +0.041 ns at sign-off, SIGNOFF PASS. The margin is thin: u_taps1's clock pin reads 2.421 ns against its flops' 2.380 to 2.467 ns, short of the plan's 0.2 ns lead.
     - runs route-4a, route-4b, route-4, route-5, route-6a, route-6, route-9, route-13, route-14, route-15
   * - C3
     - 113 slew and 56 capacitance pins: long routed nets no repair saw (the write-data bus, the interpolator SRAM read data), SRAM inputs over their own slew limit.
     - medium
     - Repair margins before routing, and in the ECO a buffer beside every driver left over the slew limit and at every SRAM input over its limit. A buffer at every switching port (closed in route-6, sign-off's port_buffers passes), capacitance misses buffered halfway to their loads. A driver whose loads lie more than 300 um apart gets a buffer for each group of them, and a third, last ECO pass mends only what misses a limit. Closed in runs route-13 to route-15: sign-off's electrical check passes at every corner.
     - runs route-4, route-5, route-6, route-7, route-9, route-13, route-14, route-15; sign-off's electrical check
   * - C4
     - Clock-pin slew of 203 ps at u_dac_port, clk_dac insertion to 2.796 ns, the ADC input branch at 0.81 to 0.90 ns with 3 ps of ADC input hold.
     - medium
     - DAC registers at their pins, trunk round u_taps1, the ADC input branch lowered. Clock cells settled on free sites (the east tap's slew closed in route-6), the rest of clk_adc in bands with the ADC branch following it (clk_adc skew 0.438 ns and port registers met in route-9). The tree builder's buffers moved to the centroid of their loads and held on free sites, twins for spread leaves and for roots over the fanout limit, no ECO buffer on a clock net, a pad for an early leaf in the ECO. Closed in run route-14: every target of the clock report met (clk_dac 2.254 to 2.666 ns, skew 0.412 ns; clk_adc skew 0.445 ns) and sign-off's clocks check passes; met again in run route-15 (clk_dac 2.255 to 2.656 ns, skew 0.400 ns; clk_adc skew 0.446 ns).
     - per-region clock report and sign-off's clocks check in make signoff (runs route-4 to route-15)
   * - C5
     - Hold at u_taps1 A_DIN[59], -0.024 ns, since the extraction added 0.07 ns to the estimate.
     - medium
     - 0.1 ns more hold margin at the SRAM clock pins in every repair, and the ECO's hold repair on the extraction. Closed: hold +0.023 ns at the fast corner (route-4).
     - sign-off's slack check in make signoff
   * - C6
     - The routed ECO left five Metal1 and Metal2 markers, so it stood outside the chain.
     - high
     - Resized cells kept their lock and overlapped their neighbours; they are freed for legalisation, and every net is routed again. Closed: the ECO routes clean and stands in the chain to GDS.
     - run eco-3; route-4 (0 violations, 0 antenna nets after the ECO)
   * - C7
     - A fresh checkout renewed every file date, so every stage ran again, and some stages missed inputs.
     - low
     - Each stage is judged on the content of all its inputs, settings and upstream stages (scripts/stage.sh). Closed.
     - runs/build-reuse.rst; route-5 (a fresh checkout reused every stage up to extraction)

Derivative review (inbound_tx_pd3)
----------------------------------

The derivative inbound_tx_pd3 (PD_TAPS 3, eight SRAMs) was reviewed against the plan before its first full pass. Its runs are runs/pd3-synth-1.rst, runs/pd3-place-1.rst and runs/pd3-route-1.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - What was done
     - Covered by
   * - DR-11
     - A latency stage added on the index or sum path moves the latency to 11 cycles, while csr's loop-delay offset, the model and the bench hold 10: every adaptation pass then writes LOOP_DELAY one sample too large.
     - high
     - No stage was added at PD_TAPS 3: the RTL is inbound_tx's with the package's PD_TAPS at 3, and PD_LATENCY stays the one package constant of the servo and csr. The latency check at PD_TAPS 3 reads 10 cycles at f = 0, 5 and 12, and the full bench at PD_TAPS 3 passes, its loop-delay runs among them. Closed for the first pass. The carry-save multipliers of commit 2fd5c12 add no stage: the latency check reads 10 cycles at both levels in runs tx-route-1 and pd3-route-2, and the four-state and capture-phase checks pass at both. Release 2.0 (commit 8c6be0e, runs release-2.0 and release-2.0-pd3): the latency check reads 10 cycles and the four-state check passes at both levels, and the bench's adaptation pass takes 1,540 cycles at inbound_tx and 1,572 at inbound_tx_pd3, with the loop-delay runs passing.
     - scripts/latency.sh with DESIGN_JSON=design_pd3.json (LATENCY PASS 10 cycles); sign-off's bench check of signoff/inbound_tx_pd3.toml (15 of 15, runs test=adapt and test=feedback among them); runs pd3-synth-1 and pd3-route-1
   * - DR-12
     - The tap multipliers are the paths that failed at PD_TAPS 3 (place-1: -0.320 ns on 42 endpoints).
     - high
     - Run pd3-route-1 read tap 0's first stage at -0.751 ns routed before the ECO (+0.004 ns at sign-off only through the ECO's three passes), with both stages of each multiplier ending in a carry chain. Commit 2fd5c12 keeps each product in carry-save form across the first register (rtl/pd_mul.sv: sixteen signed partial products and their sign constant to a sum and a carry vector in six 3:2 levels), and the second stage adds each 16-bit half on its own; no stage is added. Routed and extracted before the ECO, the first stage reads +1.171 / +1.276 / +1.405 ns for taps 0 / 1 / 2 at PD_TAPS 3 (pd3-route-2, against -0.751 / +0.811 / +0.359 ns in pd3-route-1) and +0.754 / +0.850 ns at PD_TAPS 2 (tx-route-1, against +0.234 / +0.585 ns on release 1.2's RTL); the second stage +1.495 / +1.654 / +2.154 ns and +1.564 / +1.660 ns. The multipliers are no longer among the worst paths at either level. Placement guides for each tap's multiplier in front of its own SRAM were tried and not kept (run place-4): the two stacked gain SRAMs' multipliers need about twice the channel in front of them, fences stalled the placer and held registers overflowed global routing. Closed. Release 2.0 repeats those databases. At sign-off, the first and second stages read +0.801 / +1.145 ns and +1.530 / +1.680 ns for taps 0 / 1 at inbound_tx, and +1.123 / +1.249 / +1.437 ns and +1.277 / +1.638 / +2.169 ns for taps 0 / 1 / 2 at inbound_tx_pd3 (runs/reports/named_paths_release20_signoff.txt and named_paths_release20_pd3_signoff.txt). No tap path is among the ten worst endpoints at either level.
     - scripts/path_report.tcl on the placed, routed and final databases (runs/place-4.rst, runs/reports/named_paths_*_before_eco.txt, named_paths_tx_route1_signoff.txt); the bench at both levels; sign-off's slack check in runs tx-route-1 and pd3-route-2
   * - DR-13
     - The register read path, release 1.2's worst (+0.044 ns), loses its margin on a wider die.
     - medium
     - Read at the first placement at PD_TAPS 3 (+0.910 ns, release 1.2's placement +0.986 ns on the same estimate) and at the routed sign-off: +0.324 ns on sign-off's extraction (run pd3-route-1), against release 1.2's +0.044 ns, so the wider die did not cost the margin and the path is no longer the worst. No shared RTL or flow change was made for it, so inbound_tx's netlist and flow are release 1.2's, and run keep-1 signs inbound_tx off again on this commit (SIGNOFF PASS, record compared). Closed for the first pass. With the carry-save multipliers the path reads +1.201 ns routed before the ECO and +0.812 ns at sign-off at inbound_tx (tx-route-1), and +1.542 ns before the ECO at inbound_tx_pd3 (pd3-route-2). Release 2.0: +0.812 ns at inbound_tx and +1.587 ns at inbound_tx_pd3 at sign-off; the worst path at both levels is u_taps1's read data (+0.085 and +0.137 ns).
     - scripts/path_report.tcl in both levels (runs/reports/named_paths_pd3_place1.txt); sign-off's slack check in runs pd3-route-1 and keep-1
   * - DR-14
     - Nothing shows that the derivative is three taps: if the override does not take, it signs off as a copy of release 1.2.
     - medium
     - A guarded override in the package (INBOUND_TX_PD_TAPS, default 2) given by design_pd3.json and by make's LEVEL=inbound_tx_pd3. scripts/check_taps.sh checks the synthesized netlist for eight SRAM instances with a gain SRAM for each tap and every bench log for "PD_TAPS 3"; scripts/check_floorplan.tcl expects one gain macro for each of the level's taps and none beyond. Each fails on a two-tap build (test steps taps_bad and floorplan_taps_bad). The derivative's limits now bound its die area to 2,900,000 to 3,130,000 um2; with the carry-save multipliers its outline is 1,382.40 x 2,203.74 um (3,046,450 um2, run pd3-route-2). Release 2.0 of inbound_tx_pd3 (run release-2.0-pd3): the tap check passes (eight SRAMs, PD_TAPS 3 in every bench log), the floorplan check finds the three gain macros, the read-back links eight SRAMs in the hand-off netlist, and the die is 3,046,450 um2 inside its goal.
     - make signoff_pd3 (check taps, check floorplan); the test command's steps taps_pd3, taps_bad and floorplan_taps_bad

Review of the east-column floorplan (release 2.1)
-------------------------------------------------

The floorplan that closes the two gaps without pins (run place-6) and the copy selection's offset range were reviewed as the plan was, by a review that had no part in the change and worked from the requirements and the plan alone. Its five findings follow.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - What was done
     - Covered by
   * - DR-15
     - The capture channel holds the 195 FIFO registers below the mid-point, the 25 ADC input registers and u_fb's wrapper registers: counted at 16.8 um a flop on the 14 rows between u_fb's keep-out and the mid-point, the flops take 85% of the rows and, with the entry multiplexers and port buffers, more than the rows hold. The channel formula leaves out both capture macros' wrapper registers.
     - high (as shown)
     - Not a fault as placed. The FIFO is held there through global placement only and legalised with the rest, so its registers and the wrapper registers spread over the whole channel. Runs place-5 and place-6 legalise every cell with no global-route overflow (25.37% and 27.50% of capacity), the FIFO at a median 254 and 253 um from its pins (52 to 471 um), and run tx-route-2 routed the same channel with no violation. The channel stands at 209.3 um on the site grid (216.9 um at inbound_tx_pd3), against the 210.6 and 218.8 um of its formula.
     - runs place-6, tx-route-3, pd3-route-4, release-2.1 and release-2.1-pd3 (scripts/place_report.tcl, the stage's global-route estimate, sign-off's routing check)
   * - DR-16
     - The plan bounded every crossing to one clk_dac period and named no tighter exception, while the copy selection counts on the MSB reaching its first stages within 1.0 ns. A flow built from the plan alone lets the offset grow by up to 7 ns.
     - medium
     - The constraints have always carried the 1.0 ns bound (constraints/func.sdc, msb_to_dac). The plan now states it among the crossings and the budgets.
     - sign-off's slack and exceptions checks on constraints/func.sdc
   * - DR-17
     - The offset range of the copy selection came from run route-3's trees, whose clk_adc branch stood outside today's window; recomputed from the plan's own targets it lies between -3.8 and +0.1 sixteenths, and the margin at FB_PHASE 6 and 14 is near the 2-sixteenth rule. The inverter ahead of the falling stage was left out.
     - low
     - scripts/msb_offset.tcl reads the offset at both first stages from the routed trees and sign-off's extraction, the falling stage from its own edge behind the inverter, and fails under two sixteenths. It read 1.89 sixteenths on run tx-route-2's database and 1.95 on release 2.0's inbound_tx, both at the rising copy with its first stage late (2.730 and 2.642 ns). The tree stage now moves the first stages to the MSB flop before it balances the tree. The plan's range is taken from the routed trees of release 2.1: 2.40 sixteenths at the least at inbound_tx (the same as run tx-route-3) and 2.25 at inbound_tx_pd3.
     - make signoff (checks msb_offset and msb_offset_bad); runs tx-route-3, pd3-route-4, release-2.1 and release-2.1-pd3
   * - DR-18
     - The plan's hidden-sink sentence still placed the interpolator's gate below u_taps1 with its flops behind the macro, which the new floorplan no longer has.
     - low
     - The sentence is set in release 2.0. In the new floorplan 24 of the 550 interpolator registers stand south of u_taps1 (7 at inbound_tx_pd3).
     - run place-6
   * - DR-19
     - Figures: the tap SRAMs are 784.48 um wide, not 774.7 um; the macros are not all flush with the core's east edge; Metal5 crosses an SRAM east to west.
     - low
     - Corrected in the plan. The floorplan script snaps each macro down to the site grid, so u_taps0 and u_taps1 stand 0.32 um (less than one site) short of the east edge at inbound_tx, which the floorplan check allows; u_capture.u_ref, u_capture.u_fb and the gain SRAMs end on it (floorplan report of run place-6).
     - the floorplan check (runs place-6, tx-route-3, pd3-route-4)

Review of the ECO iq_swap
-------------------------

The plan of the ECO iq_swap was reviewed against the requirements, the plan and the specification documents by a review that had no part in it, which found E-1 to E-5. E-6 was found in reading the locked bench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - What was done
     - Covered by
   * - E-1
     - A cone-by-cone diff against a fresh synthesis re-creates the 28 DAC registers as plain flops without their chain connections, and strips the release's repair and hold buffers from the register read path (the level's worst hold path, u_reg_port.en_reg to answer_rdata[2], +0.065 ns).
     - high
     - The netlist edit is written by hand (flow/iq_swap.tcl) and adds only the new cells. Each tapped net is found by query and checked by constant propagation, and the patched RTL's synthesis is only the reference netlist for sign-off's equivalence.
     - sign-off's equiv, rtl and frozen checks on the ECO database; the check eco_find and its bad case eco_find_bad in make iq_swap_signoff; the register read path in runs/eco-iq-swap-record.rst (runs eco-iq-swap-record and eco-iq-swap-record-pd3, and release 2.2's runs release-2.2 and release-2.2-pd3)
   * - E-2
     - Every empty site of the release database holds fill, so the new cells cannot be legalized with the start cells locked, and taking all fill out counts thousands of removed cells.
     - high
     - Fill is taken out only in windows of 12 um and two rows around each new cell, and put back with the same fill cells after routing. Fill is a [frozen] exception and is left out of the cell targets.
     - the ECO's [frozen] figures against its targets and sign-off's placement and routing checks (runs eco-iq-swap-record and eco-iq-swap-record-pd3, and release 2.2's runs release-2.2 and release-2.2-pd3)
   * - E-3
     - IQ_SWAP drives 28 multiplexer selects and the read gate over about 630 um, fanout 29 against the limit of 8, and a new flop on a full leaf of the DAC port's branch gives it nine sinks.
     - high
     - burst_swap drives four buf_2, each to seven multiplexers. CTRL bit 4 drives four loads, and the electrical repair buffers its long net. Each new flop takes reset and scan-enable nets with fewer than eight loads. Only one ungated clk_dac leaf has room (seven sinks at the DAC port), and it clocks u_rst_dac.stage2, which sets the recovery margin, so each new flop gets a leaf buffer of its own on a parent net with room.
     - sign-off's electrical and clocks checks and the clock report on the ECO database (runs eco-iq-swap-record and eco-iq-swap-record-pd3, and release 2.2's runs release-2.2 and release-2.2-pd3)
   * - E-4
     - An IQ_SWAP write in mid-burst exchanges the rails of the burst's second half, so the message is lost and the adaptation drives the gain tables toward the clamp on rail-swapped feedback.
     - medium
     - IQ_SWAP is held for the whole burst: the DAC port's copy loads only while y_valid is low.
     - the bench's run iq_swap (writes inside a burst, and an edge sweep of 48 bursts), in CI and at sign-off on RTL and both netlists (runs release-2.2 and release-2.2-pd3 with the patched bench, and runs relayout-2 and relayout-3-pd3, where IQ_SWAP is synthesized from the RTL)
   * - E-5
     - A new scan flop lengthens a clk_dac chain by one, while the read-back checks scan_chains.txt only for presence and checksum, so release 2.1's file would pass.
     - low
     - The ECO traces the chains again from its database and fails unless each chain counts its release length plus its new flops. The hand-off writes scan_chains.txt from the ECO database, and the scan shift check shifts each traced length.
     - scan_shift in make iq_swap_signoff and the read-back of the ECO's hand-off (runs eco-iq-swap-record and eco-iq-swap-record-pd3, and release 2.2's runs release-2.2 and release-2.2-pd3)
   * - E-6
     - The locked bench writes all ones to every read-write register and expects CTRL to read 0xF; the ECO design reads 0x1F and keeps IQ_SWAP set for later bursts.
     - medium
     - The patched bench expects 0x1F and its model follows IQ_SWAP. The locked bench stays as release 2.1's bench, and every run of it is kept in the patched bench.
     - the patched bench at both levels on RTL and on the ECO netlist, and the locked bench on release 2.1's build, both in runs release-2.2 and release-2.2-pd3. The locked bench now expects 0x1F and is the design's bench in runs relayout-2 and relayout-3-pd3
