Integration notes
=================

inbound_tx is a single hard block with its own clock, reset and scan ports. This document lists what the chip top must provide.

Clock roots
-----------

clk_dac and clk_adc enter at the middle of the east edge and clk_bb at the middle of the west edge. clk_dac is the main clock. Its insertion delay inside the block, SRAM clock pins included, is held between 2.2 and 2.7 ns at the slow corner, because the DAC neighbour and the receive time base are balanced to the same root. The chip top balances those two against this window. clk_adc is returned with the feedback data from the ADC and is mesochronous with clk_dac. Its short branch to the ADC input registers is what the source-synchronous input window of 0.8 to 3.7 ns from the clk_adc pin relies on. clk_bb is asynchronous to both.

time_sync
---------

time_sync comes from the receive time base on the same clk_dac root. It is sampled on the rising edge of clk_dac with an input window of 0 to 4 ns from the mean register clock. Each pulse restarts the block's time base at 0, so the receive time base and this block count from the same edge. Epoch times on the stream port are in that time base, in 28.4 format (cycles and sixteenths).

Resets
------

rst_dac_n, rst_adc_n and rst_bb_n are independent active-low resets. Each may be asserted and released at any time relative to the clocks and to the other two. rst_dac_n is taken on clk_dac edges, so clk_dac must run for at least three cycles while it is asserted. The other two are asserted asynchronously and released on their own clock. After rst_dac_n the host reloads the configuration registers, and no burst is sent until the next time_sync. SRAM contents are kept through every reset but are unknown after power-up: the host loads the interpolator taps and the gain tables before enabling transmission.

Scan
----

There are 8 scan chains. Chains 0 to 5 are clocked by clk_dac, chain 6 by clk_adc and chain 7 by clk_bb, so no chain crosses clocks. In shift mode test_mode and scan_en are 1, all three clocks run at 25 MHz from their usual ports, every clock gate is forced on, and the reset synchronizers pass their port resets. Functional mode needs test_mode = 0 and scan_en = 0. The scan ports are on the south edge. In the placed design the clk_dac chains hold 809, 809, 809, 809, 809 and 804 flops, the clk_adc chain 226 and the clk_bb chain 388 (run place-2), and scripts/scan_shift.py shifts a pattern through all eight.

Hand-off views
--------------

The block is handed over as GDS, LEF, Liberty for the slow, typical and fast corners, the final netlist, SPEF, and the SDC of both modes, with the per-region clock report. The block's supply pins are the TopMetal1 vertical straps of VDD and VSS.
