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
     - Fixed: a burst stops a running pass at the end of an update before its first sample reaches the predistorter (ADAPT_INCOMPLETE), and a table access starts only when no armed burst opens within 64 cycles, which is also the least lead of an accepted epoch.
     - adapt (pass stopped by a burst), registers (table access during a burst)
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
     - Still open: the latency is constant between re-centres, and the servo subtracts one figure. No phase calibration is built. Listed in the open items.
     - feedback (latency equal on consecutive bursts at each phase; the spread between phases is reported, not corrected)
