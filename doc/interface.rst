inbound_tx interface
====================

The block takes message words and epoch times of arrival on a stream port, is configured through a register port, sends each burst to the DAC port at one complex sample per clk_dac cycle, and receives the loopback feedback on the ADC port. This document gives everything that can be seen at the ports and registers. The internal units are described in the plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - Port
     - Dir
     - Clock
     - Function
   * - clk_dac
     - in
     -
     - Main clock, 122.4 MHz. One DAC sample per cycle.
   * - rst_dac_n
     - in
     -
     - Active-low reset of the clk_dac domain. Assertion and release both take effect on clk_dac edges. The domain enters reset after the second edge at which rst_dac_n is sampled low, and leaves it after the second edge at which it is sampled high, so a time_sync is taken from the third such edge.
   * - time_sync
     - in
     - clk_dac
     - Strobe from the receive time base. Clears the time base.
   * - dac_i[13:0], dac_q[13:0]
     - out
     - clk_dac
     - Burst samples, two's complement. dac_i carries the I part and dac_q the Q part, and the two are exchanged in a burst sent with CTRL.IQ_SWAP at 1. Zero while dac_valid is low.
   * - dac_valid
     - out
     - clk_dac
     - High for every sample of a burst, with no gap inside a burst.
   * - clk_adc
     - in
     -
     - Feedback clock, 122.4 MHz, mesochronous with clk_dac, returned with the feedback data.
   * - rst_adc_n
     - in
     -
     - Active-low reset of the clk_adc domain. Asserted asynchronously, released on a clk_adc edge.
   * - adc_i[11:0], adc_q[11:0]
     - in
     - clk_adc
     - Feedback samples, two's complement.
   * - adc_valid
     - in
     - clk_adc
     - Marks a valid feedback sample. A sample with adc_valid low is stored as zero.
   * - clk_bb
     - in
     -
     - Baseband clock, 50 MHz, asynchronous to clk_dac.
   * - rst_bb_n
     - in
     -
     - Active-low reset of the clk_bb domain. Asserted asynchronously, released on a clk_bb edge.
   * - bb_data[31:0]
     - in
     - clk_bb
     - Stream word.
   * - bb_kind[1:0]
     - in
     - clk_bb
     - Kind of the stream word (see the stream port).
   * - bb_valid
     - in
     - clk_bb
     - The word on bb_data and bb_kind is valid.
   * - bb_ready
     - out
     - clk_bb
     - The block takes the word at this clk_bb edge if bb_valid is also high.
   * - reg_req
     - in
     - clk_bb
     - Register request, four-phase handshake.
   * - reg_write
     - in
     - clk_bb
     - 1 for a write, 0 for a read. Held with reg_req.
   * - reg_addr[13:0]
     - in
     - clk_bb
     - Word address. Held with reg_req.
   * - reg_wdata[31:0]
     - in
     - clk_bb
     - Write data. Held with reg_req.
   * - reg_ack
     - out
     - clk_bb
     - Acknowledge of the four-phase handshake.
   * - reg_error
     - out
     - clk_bb
     - Valid while reg_ack is high. 1 for an unmapped address, a write to a read-only register or a table that the configuration does not have.
   * - reg_rdata[31:0]
     - out
     - clk_bb
     - Read data, valid while reg_ack is high. Zero for a write and for an access with reg_error.
   * - reg_irq
     - out
     - clk_bb
     - Level interrupt: high while any bit of IRQ_STATUS is set whose IRQ_ENABLE bit is set.
   * - test_mode
     - in
     -
     - 0 in functional mode. 1 in scan shift and capture: every clock gate is forced on and every reset synchronizer passes its port reset.
   * - scan_en
     - in
     -
     - Scan shift enable. 0 in functional mode.
   * - scan_in[7:0]
     - in
     - per chain
     - Scan chain inputs. Chains 0 to 5 are clocked by clk_dac, chain 6 by clk_adc and chain 7 by clk_bb.
   * - scan_out[7:0]
     - out
     - per chain
     - Scan chain outputs, in the same order.

Functional mode requires test_mode = 0 and scan_en = 0.

Numbers and fixed point
-----------------------

Samples and gains are complex values with 16-bit two's complement parts. A 32-bit word that holds a complex value has the real (I) part in bits 31:16 and the imaginary (Q) part in bits 15:0. Times are in sixteenths of a clk_dac cycle, in an unsigned 32-bit word with 28 bits of whole cycles (bits 31:4) and 4 bits of fraction (bits 3:0). Time arithmetic is modulo 2^32, and two times are compared by their difference taken as a signed 28-bit number of whole cycles, so a time up to 2^27 cycles (1.1 s) ahead counts as future and any other as past.

sat_n(v) limits v to the range of an n-bit two's complement number. ">>" is an arithmetic shift right (rounding towards minus infinity).

Stream port
-----------

A word is transferred at a clk_bb rising edge where bb_valid and bb_ready are both high. bb_valid can be held high and the word changed on every edge while bb_ready stays high. The stream holds four kinds of word:

.. list-table::
   :header-rows: 1

   * - bb_kind
     - Kind
     - Content
   * - 0
     - Message
     - A data word inside a message.
   * - 1
     - Start
     - The first data word of a message.
   * - 2
     - Last
     - The last data word of a message.
   * - 3
     - Epoch
     - The time of arrival E of an outbound epoch, in the time format above.

A message is a start word, zero or more message words and a last word: 2 to 128 data words. Each accepted message takes one half of the message buffer, which holds two messages. Messages are sent in the order in which they were completed.

Message errors are handled as follows. Each sets IRQ_STATUS.MSG_ERROR unless stated otherwise.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A start word while a message is being written
     - The partial message is dropped. The new message is written in its place. A start word never counts as a 129th data word.
   * - A 129th data word of any kind, a last word included
     - The partial message is dropped. Words up to the next start word are discarded without a further error.
   * - A message or last word outside a message
     - The word is discarded.
   * - rst_bb_n asserted while a message is being written
     - The partial message is dropped.
   * - A start word while both halves hold complete messages
     - The whole new message is discarded up to its last word, and IRQ_STATUS.MSG_DISCARDED is set instead of MSG_ERROR, whatever the length of the discarded message. Epoch words in between are still taken.

A start word that arrives while words are being discarded is judged afresh, without an error, and an rst_bb_n assertion ends any discarding. A start word that reaches the framer as a half is freed is either written or discarded, and the order is free. An epoch word is never held behind a message: the stream keeps being read while both halves are full, so an epoch always reaches the timing servo.

bb_ready is low while rst_bb_n is asserted and for a few cycles after it ends. It falls when the clk_dac domain enters reset, at the second clk_dac edge at which rst_dac_n is low, without waiting for a clk_bb edge. It stays low until the stream can be written again, at most 8 clk_bb cycles after rst_dac_n is released. A word offered at the clk_bb edge at which bb_ready falls may or may not be taken, and if it is taken it is discarded with the input FIFO. A word taken at any later edge is not discarded by that reset. bb_ready is also low while the 8-word input FIFO is full. The words of the input FIFO that are not yet taken by the framer are discarded when either domain is reset.

Register port
-------------

The register port uses a four-phase handshake on clk_bb. The host raises reg_req with reg_write, reg_addr and reg_wdata, and holds them. The block performs the access and raises reg_ack with reg_rdata and reg_error. The host then lowers reg_req, and the block lowers reg_ack. reg_rdata and reg_error are 0 whenever reg_ack is low. The host raises reg_req again only after it has seen reg_ack low. A register access takes about 10 clk_bb cycles. The first access after rst_bb_n ends waits for the port's crossing to come back up, and a request raised in the first clk_bb cycle after the release is answered within 20 clk_bb cycles of the release. A table access can wait longer, as described under table access.

While rst_bb_n is asserted reg_ack, reg_error, reg_rdata and reg_irq are 0. A request that is held while the clk_dac domain is in reset is not performed until that reset ends. If rst_bb_n is asserted during an access, the access either completes or does not take place, and the host starts it again after the reset. A table access that is still waiting when rst_bb_n is asserted does not take place. After rst_bb_n the host may make any access first, and it is not held up by an access that the reset cut.

Registers
---------

This is the register map of release 2.2. Releases up to 2.1 do not have CTRL bit 4 (IQ_SWAP), and there CTRL bits 31:4 read as 0.

Addresses are word addresses on reg_addr. All registers are in the clk_dac domain and are cleared by rst_dac_n. Every register resets to 0 except ID and FB_CTRL. Unused bits read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ID
     - RO
     - 0x54580100 plus PD_TAPS.
   * - 0x001
     - CTRL
     - RW
     - Bit 0 TX_EN: bursts are scheduled. Bit 1 FB_EN: the feedback path runs. Bit 2 CAP_EN: each burst is captured. Bit 3 ADAPT_AUTO: a pass starts after each burst whose capture is complete. Bit 4 IQ_SWAP: bursts are sent with dac_i and dac_q exchanged (see burst waveform). Bits 31:5 read as 0 and are ignored on write.
   * - 0x002
     - STATUS
     - RO
     - Bit 0 TIME_VALID, bit 1 ARMED, bit 2 BURST_ACTIVE, bit 3 ADAPT_BUSY, bit 4 LOOP_VALID, bit 5 FB_LOCKED, bit 6 CAPTURE_VALID, bit 7 TABLE_BUSY, bits 9:8 FULL_HALVES (number of complete messages waiting or being sent, 0 to 2), bit 10 MSG_OPEN (a message is being written).
   * - 0x003
     - IRQ_STATUS
     - W1C
     - Sticky event bits, cleared by writing 1. Bit 0 BURST_DONE, 1 EPOCH_LATE, 2 EPOCH_DROPPED, 3 BURST_OVERLAP, 4 MSG_ERROR, 5 MSG_DISCARDED, 6 ADAPT_DONE, 7 ADAPT_INCOMPLETE, 8 FB_RECENTRE, 9 FB_LOST, 10 TIME_SYNC, 11 CAPTURE_DONE. An event in the same cycle as a clearing write stays set.
   * - 0x004
     - IRQ_ENABLE
     - RW
     - Bits 11:0, one for each IRQ_STATUS bit.
   * - 0x005
     - TIME
     - RO
     - The time base in whole cycles. Not defined while TIME_VALID is 0.
   * - 0x006
     - RESP_DELAY
     - RW
     - Response delay R, in the time format.
   * - 0x007
     - PATH_TRIM
     - RW
     - Bits 15:0, signed sixteenths, added to the measured path delay.
   * - 0x008
     - LOOP_DELAY
     - RW
     - Bits 15:0, signed sixteenths. Written by each pass that finds the loopback lag. A pass write in the same cycle as a register write wins.
   * - 0x009
     - SPREAD
     - RW
     - Bits 7:0: chips per data bit minus 1.
   * - 0x00A
     - CODE_SEED
     - RW
     - Bits 10:0 seed of the I code generator, bits 26:16 seed of the Q code generator.
   * - 0x00B
     - FB_CTRL
     - RW
     - Bits 2:0 FIFO separation S (2 to 6; 0, 1 and 7 act as 4). Bits 7:4 filter count n, bits 11:8 filter window m, bits 15:12 clk_adc phase FB_PHASE (see feedback). S and FB_PHASE take effect at the next re-centre. Reset value 0x00000424 (S = 4, n = 2, m = 4, FB_PHASE = 0).
   * - 0x00C
     - CAP_OFFSET
     - RW
     - Bits 15:0: first burst sample captured.
   * - 0x00D
     - ADAPT_CTRL
     - RW
     - Bits 3:0 step size shift MU, bits 15:8 lag base B.
   * - 0x00E
     - ADAPT_CLAMP
     - RW
     - Bits 14:0: largest magnitude C of each gain part.
   * - 0x00F
     - COMMAND
     - WO
     - Bit 0: start an adaptation pass. Reads as 0 without error.
   * - 0x010
     - BURST_START
     - RO
     - The scheduled first-sample time t1 of the burst armed last, whether it was sent or cancelled (bits 27:0) and its phase offset f (bits 31:28).
   * - 0x011
     - ADAPT_LAG
     - RO
     - Bits 8:0: the lag found by the last pass that completed its correlation. Bit 31: that lag was valid.
   * - 0x012
     - ADAPT_PEAK
     - RO
     - The correlation value at that lag, signed, sign-extended to 32 bits.
   * - 0x013
     - ADAPT_CYCLES
     - RO
     - Bits 11:0: clk_dac cycles taken by the last pass, from its start to its end.
   * - 0x1000 to 0x17FF
     - INTERP_TAPS
     - RW
     - Interpolator taps, four words a phase: address 0x1000 + 4p + w holds taps 2w (bits 15:0) and 2w + 1 (bits 31:16) of phase p.
   * - 0x2000 + 0x200 m + i
     - GAIN
     - RW
     - Gain G_m[i] of predistorter tap m, for m below PD_TAPS and i from 0 to 511.
   * - 0x3000 to 0x31FF
     - CAPTURE_REF
     - RW
     - Captured reference samples x.
   * - 0x3200 to 0x33FF
     - CAPTURE_FB
     - RW
     - Captured feedback samples, each part sign-extended from 12 bits. A register write stores the word as written.

Any other address gives reg_error = 1 with no effect, and so does a write to a read-only register. A gain table address with m at or above PD_TAPS is unmapped. Table contents are not cleared by any reset and are unknown after power-up, so the host loads the interpolator taps and the gain tables before the first burst.

Table access
------------

A table access (INTERP_TAPS, GAIN, CAPTURE_REF, CAPTURE_FB) is performed only while no burst is active, no adaptation pass is running, and no armed burst falls due within the next 65 cycles, counted on the time base as it runs (the burst falls due at time t1 - 20). Otherwise it waits, and STATUS.TABLE_BUSY is 1 while it waits or runs. The register port performs one access at a time, so the host itself always reads this bit as 0. The access itself takes fewer than 16 clk_dac cycles. A waiting table access goes ahead of an adaptation pass that is due to start, and an epoch taken while it waits is dropped (see burst timing), so no burst is armed behind it. A time_sync taken while it waits drops an armed burst that was to fall due within the next 65 cycles of the count it restarts. STATUS.ARMED then falls, EPOCH_DROPPED is set, and the message stays queued for a later epoch. Without this, a train of time_sync pulses less than 66 cycles apart would keep such a burst from ever falling due. time_sync held high restarts the count at every edge, so it holds an access back only while an armed burst stands within 65 cycles of falling due on the restarted count, and the drop above then applies.

The wait is therefore bounded by the burst being sent, a pass that is running, and the one burst that was armed before the access arrived. A waiting table access is performed within 16 clk_dac cycles after STATUS.BURST_ACTIVE falls at the end of the first burst that opens after the request, or after the burst or pass in progress when no burst opens. The longest burst, a 128-word message at SF 256, has 31,457,490 samples and is active for at most 31,457,512 cycles. Two such bursts and the register port's own latency bound every table access: reg_ack rises at most 62,916,000 clk_dac cycles (0.514 s) after reg_req. Register accesses other than table accesses never wait. Each access is atomic with respect to bursts and passes: a burst never reads a table half-written by the register port, and a pass never overwrites a value written by the register port during the pass.

Time base and time_sync
-----------------------

The time base counts clk_dac cycles. time_sync is sampled on each clk_dac rising edge. Call the edge at which time_sync is sampled high edge 0, and number the following edges 1, 2 and so on. The sample driven on dac_i and dac_q after edge k is said to be at time k. TIME read through the register port gives the time of the cycle in which the clk_dac side performs the read. Each time_sync restarts the count at edge 0 and sets IRQ_STATUS.TIME_SYNC. After rst_dac_n no burst is scheduled until the first time_sync (STATUS.TIME_VALID is 0 until then).

Burst timing
------------

An epoch word E is paired with the oldest complete message that is neither armed nor being sent. The centre of the first chip of the burst is placed at time

  A = E + R - P, with P = PATH_TRIM + LOOP_DELAY if STATUS.LOOP_VALID, else PATH_TRIM,

all in sixteenths. P is the exact sum of the two signed 16-bit values, sign-extended to 32 bits. The first sample of the burst is at time t1 = ceil(A / 16) - 120, taken modulo 2^28, and the interpolator phase offset is f = 16 ceil(A / 16) - A, from 0 to 15. A is computed when the epoch is taken, from the register values at that moment. The epoch is late when t1 - T, as a signed 28-bit number, is below 64, where T is the cycle in which the epoch is taken.

The first row of the table below that applies gives the outcome.

.. list-table:: Epoch outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - TX_EN is 0 or TIME_VALID is 0
     - The epoch is dropped and EPOCH_LATE is set.
   * - Late: t1 less than 64 cycles after the cycle in which the epoch is taken, or in the past
     - The epoch is dropped and EPOCH_LATE is set. The message stays queued.
   * - No complete message is waiting, a burst is already armed, or a table access waits (STATUS.TABLE_BUSY)
     - The epoch is dropped and EPOCH_DROPPED is set. A waiting message stays queued.
   * - Otherwise
     - The burst is armed (STATUS.ARMED, BURST_START).
   * - An armed burst falls due (at time t1 - 20) while the previous burst is still active
     - The armed burst is cancelled and BURST_OVERLAP is set. Its message stays queued.
   * - A time_sync is taken while a table access waits, and the armed burst was to fall due within 65 cycles
     - The armed burst is cancelled and EPOCH_DROPPED is set. Its message stays queued.

An epoch taken in the cycle in which the armed burst falls due is either armed or dropped with EPOCH_DROPPED, and the order is free.

The epoch is taken within 24 cycles of its transfer on the stream port when the input FIFO holds no other word, and EPOCH_LATE or EPOCH_DROPPED is set 2 cycles after it is taken. One burst can be armed while another is being sent. Clearing TX_EN does not cancel an armed burst. Two cycles after the last DAC sample of a burst its half of the buffer is freed, STATUS.BURST_ACTIVE falls and BURST_DONE is set. A burst counts as active until the cycle in which BURST_ACTIVE falls, and a burst that falls due in that cycle is sent. A time_sync while a burst is armed leaves t1 as it is, counted on the restarted time base, except while a table access waits (see table access). A time_sync after the burst has fallen due leaves it as it is, and its first sample comes 20 cycles after it fell due.

Burst waveform
--------------

A message of W words has 32 W data bits, sent from word 0 to word W - 1 and within each word from bit 31 to bit 0. Each bit is spread over SF = SPREAD + 1 chips, so the burst has N = 32 W SF chips. Chip c carries bit b = floor(c / SF) on both rails. Its I chip is +1 if b XOR u_I(c) is 0 and -1 otherwise, and its Q chip likewise with u_Q(c).

The code sequences come from two 11-bit shift registers r, loaded from CODE_SEED when the burst opens. For chip c the output u(c) is r[10], after which r becomes {r[9:0], fb}. The I generator has fb = r[10] ^ r[9] ^ r[8] ^ r[7] ^ r[6] ^ r[0], and the Q generator fb = r[10] ^ r[8] ^ r[7] ^ r[4] ^ r[3] ^ r[2] ^ r[1] ^ r[0].

The burst has (N + 7) x 30 samples, numbered j from 0. With chip index c = floor(j / 30), phase p = 30-sample remainder x 16 + f, that is p = (j mod 30) x 16 + f, and chip values a(c) that are 0 outside 0 to N - 1, the interpolator output is

  x_I(j) = sat16( sum over k = 0 to 7 of a_I(c - k) h_k(p) ), and x_Q(j) likewise with a_Q,

where h_k(p) is tap k of phase p in INTERP_TAPS. With the taps of a root-raised-cosine pulse centred on tap 4 at phase 0, the first chip's centre falls at sample j = 120 - f / 16, which is time A.

The predistorter forms, for each j,

  acc(j) = sum over m = 0 to PD_TAPS - 1 of x(j - m) G_m[idx(x(j - m))], with x(j) = 0 for j < 0,

as an exact complex product sum, and the DAC port shows dac(j) = sat14((acc(j) + 2^15) >> 16) on each rail at time t1 + j. The gain index is idx(x) = min(511, floor(mag / 64)) with mag = max(|x_I|, |x_Q|) + floor(min(|x_I|, |x_Q|) / 2), where |-32768| is 32768. The gains are read at the time of use, so a gain stands for 1.0 at 16384.

CODE_SEED, SPREAD, CAP_OFFSET and CTRL.CAP_EN are sampled when the burst opens and hold for the whole burst. The fixed latency from the interpolator output to the DAC port is 10 cycles.

A burst sent with CTRL.IQ_SWAP at 1 leaves the block with the rails exchanged. dac_i carries the Q part of dac(j) and dac_q its I part. dac_valid, the zero outputs between bursts, the 10-cycle latency, capture and adaptation are the same as with IQ_SWAP at 0. The capture reference is taken ahead of the predistorter, and the feedback is the modulated signal returned by the board. A board that wires the DAC's I output to the modulator's Q input and the Q output to the I input therefore gives, with IQ_SWAP set, the same reference and feedback as a board wired without the exchange.

IQ_SWAP is held for a whole burst. The DAC port keeps a copy of it, which loads in every clk_dac cycle in which no burst sample reaches the DAC port. A write during a burst changes nothing in that burst and takes effect at the next one. Every burst whose first sample leaves the block after the write's reg_ack has risen uses the new value. A burst whose first sample left before the write's reg_req rose uses the old value throughout. A burst whose first sample leaves in between uses either value, the same one for all its samples. After rst_dac_n, IQ_SWAP is 0 and the next burst is sent without the exchange.

Feedback and capture
--------------------

The ADC samples enter a rate-matching FIFO of 8 entries, written on clk_adc and read on clk_dac. The read side runs whenever FB_EN is 1 and neither rst_adc_n nor rst_dac_n is asserted. The FIFO tracks the wrap of the write pointer, as in the data-rate synchronization FIFO and pointer tracking circuit of the reference presentation "Synchronizers for Low Latency Clock Domain Transfer". After the read side starts, or after clk_adc restarts, it centres the read pointer in one step on the first wrap it sees, sets STATUS.FB_LOCKED and sets FB_RECENTRE. It corrects the read pointer by one entry only after n of the last m wrap checks found the pointers apart by the same sign, and never while a capture is running. Every re-centre or correction sets FB_RECENTRE. It leaves STATUS.LOOP_VALID as it is, since LOOP_DELAY holds the external path alone. If no wrap is seen for 16 cycles, or rst_adc_n is asserted, FB_LOCKED is cleared and FB_LOST is set. A wrap check that comes other than 7 to 9 cycles after the previous one, or finds the read pointer two or more entries off, also drops the lock, and the next wrap re-centres. FB_LOST is set only when FB_LOCKED falls while FB_EN is 1. Clearing FB_EN clears FB_LOCKED without FB_LOST, and setting it again re-centres. The filter counts in blocks of m checks (n = 0 acts as 1, and m below n acts as n), and a correction that falls due during a capture is dropped and its window restarted. While FB_LOCKED is 0 the feedback samples read as zero.

The capture latency L is counted from the clk_adc edge at the block's pin that samples a feedback value on the ADC port to the clk_dac edge at the pin that loads it into the feedback register, which is the edge that loads the reference sample stored beside it into the interpolator output register. FB_PHASE is the delay of each clk_adc edge after the preceding clk_dac edge at the block's pins, in sixteenths of a clk_dac cycle, from the system's calibration. The read side samples the write pointer's MSB on the rising clk_dac edge for FB_PHASE from 6 to 13 and on the falling edge otherwise, and places the read pointer so that every entry is read S + 2 clk_dac edges after the clk_adc edge that sampled it. In sixteenths of a clk_dac cycle,

  L = 16 (S + 2) - FB_PHASE.

L is the same at every re-centre as long as the actual phase lies within one sixteenth of FB_PHASE. The block does not track the phase: when the clk_adc phase moves by more than one sixteenth, or clk_adc restarts at another phase, FB_PHASE must be calibrated again and FB_EN cleared and set. A new S or FB_PHASE takes effect at the next re-centre (a one-entry correction is not one), so both hold while FB_LOCKED is 1. FB_CTRL reads back the written values, not those in effect. The values in effect while a capture runs are kept with it when its 512th pair is stored, and a pass computes L from those of the last complete capture, which are S = 4 and FB_PHASE = 0 after rst_dac_n. The distance to FB_PHASE is taken without wrapping: an actual phase of 15.5 sixteenths is programmed as 15, not 0.

When CAP_EN is 1 the capture unit stores burst samples CAP_OFFSET to CAP_OFFSET + 511 of x in CAPTURE_REF, and the feedback sample of the same cycle in CAPTURE_FB. The capture is complete (CAPTURE_DONE, STATUS.CAPTURE_VALID) when all 512 pairs were stored with FB_LOCKED high throughout. A burst that ends first leaves STATUS.CAPTURE_VALID at 0. CAPTURE_VALID is cleared when a burst opens with CAP_EN at 1, and a burst with CAP_EN at 0 leaves it as it is. Register writes to the capture tables do not change STATUS.CAPTURE_VALID.

The loopback lag seen between a reference sample and its feedback is the 10-cycle predistorter latency, plus the external path, plus the capture latency. LOOP_DELAY is written as 16 (lag - 10) - L, so the servo's path delay covers the external path only. The lag is a whole number of samples, so LOOP_DELAY is within 8 sixteenths of the external path.

Adaptation pass
---------------

A pass starts on a COMMAND write, or with ADAPT_AUTO after a burst during which CAPTURE_DONE was set. Any number of COMMAND writes during a pass start one more pass, and writes while a pass is due start no other. A COMMAND write during a burst starts a pass after the burst. ADAPT_AUTO is sampled when the burst ends. A pass that is due waits while a burst is active or an armed burst opens within 64 cycles, counted on the time base as it runs, and STATUS.ADAPT_BUSY is 1 from the moment a pass is due until it ends. ADAPT_CTRL and ADAPT_CLAMP must not be written while STATUS.ADAPT_BUSY is 1. A pass reads the captured pairs r(n) = CAPTURE_REF[n] and z(n) = CAPTURE_FB[n], n from 0 to 511. The parts of z are bits 27:16 and 11:0 of the CAPTURE_FB word, as 12-bit signed numbers.

The correlation step computes, for l from 0 to 31,

  corr(l) = sum over n from 31 to 511 - B of sgn(r_I(n - l)) z_I(n + B) + sgn(r_Q(n - l)) z_Q(n + B),

where sgn is -1, 0 or +1. Every lag is summed over the same 481 - B feedback samples, z(31 + B) to z(511). The lag is B + l for the lowest l with the largest corr(l). It is valid if that corr is above 0. Every pass that completes its correlation writes the lag and its validity to ADAPT_LAG and the correlation value to ADAPT_PEAK. A valid lag also writes LOOP_DELAY and sets STATUS.LOOP_VALID. An invalid lag changes neither.

With a valid lag L the update step visits n from 0 to 511 in order, and for each n every tap m with n - m at least 0 and n + L at most 511:

- e = sat16(r(n) - 16 z(n + L)) on each rail, and b = conj(r(n - m)) with its negated part limited by sat16.
- q = e b as an exact complex product, and d = (q + 2^(13 + MU)) >> (14 + MU) on each rail.
- G_m[i] becomes the sum G_m[i] + d limited to -C to C on each rail, with i = idx(r(n - m)).

The tables end exactly as if every update were applied one after another. A pass takes fewer than 1,700 cycles at any PD_TAPS. A pass ends with ADAPT_DONE set. If an armed burst comes within 64 cycles of opening while the pass still has pairs to update, the pass stops at the end of the update of a pair (every tap of it), before the burst's first sample reaches the predistorter, and sets ADAPT_INCOMPLETE instead of ADAPT_DONE. The gain tables then hold the updates of the pairs visited so far. A pass whose last update has been issued ends with ADAPT_DONE. A pass does not start while a burst is active or a table access waits.

Resets
------

Each domain is reset on its own. The other domains keep running, and the crossing units flush their own side on a clock edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_dac_n
     - All registers return to their reset values, the time base becomes invalid, any armed or active burst and any pass stop, dac_valid falls within three clk_dac edges of the assertion, and both halves of the message buffer are freed. Unread words in the input FIFO are discarded, and bb_ready falls as the domain enters reset (see stream port). A register request raised shortly before the assertion, up to 4 clk_bb cycles before it, is performed either before the reset or after it, and the order is free. A request performed before the reset can be answered while the reset is asserted, and a write is then cleared by the reset. Requests raised later wait until the reset ends. Table contents are kept, and a table write in progress either completes or does not take place.
   * - rst_bb_n
     - The stream port and the register port stop. bb_ready and reg_ack fall. A message being written is dropped (MSG_ERROR), unread FIFO words are discarded, and complete messages and the schedule are kept. A table access that is still waiting is dropped.
   * - rst_adc_n
     - Feedback stops. FB_LOCKED falls and FB_LOST and, on restart, FB_RECENTRE are set. A capture in progress is not complete.

A port accepts a transfer in the first cycle in which it shows it is ready after a reset: bb_ready high, or a request answered by reg_ack.
