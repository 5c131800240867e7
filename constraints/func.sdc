# clk_dac
create_clock -name clk_dac -period 8.169 [get_ports clk_dac]
set_clock_uncertainty -setup 0.2451 [get_clocks clk_dac]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dac]

# clk_adc
create_clock -name clk_adc -period 8.169 [get_ports clk_adc]
set_clock_uncertainty -setup 0.2451 [get_clocks clk_adc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_adc]

# clk_bb
create_clock -name clk_bb -period 20.0 [get_ports clk_bb]
set_clock_uncertainty -setup 0.6 [get_clocks clk_bb]
set_clock_uncertainty -hold 0.05 [get_clocks clk_bb]

# ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# functional mode
# test_mode is tied low in the application, which keeps every clock gate
# under its enable register and every reset behind its synchronizer
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::SIGNOFF_MODE]} {
    # functional mode requires scan_en low, so sign-off holds it there
    set_case_analysis 0 [get_ports scan_en]
}

# board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# stream and register port
set bb_inputs [get_ports {bb_data* bb_kind* bb_valid reg_req reg_write reg_addr* reg_wdata*}]
set bb_outputs [get_ports {bb_ready reg_ack reg_error reg_rdata* reg_irq}]
set bb_clock [at_mean_arrival clk_bb]
set_input_delay {*}$bb_clock -max 9.0 $bb_inputs
set_input_delay {*}$bb_clock -min 0.0 $bb_inputs
set_output_delay {*}$bb_clock -max 10.0 $bb_outputs
set_output_delay {*}$bb_clock -min 0.0 $bb_outputs

# dac port and time_sync
set dac_outputs [get_ports {dac_i* dac_q* dac_valid}]
set dac_clock [at_mean_arrival clk_dac]
set_output_delay {*}$dac_clock -max 3.3 $dac_outputs
set_output_delay {*}$dac_clock -min 0.0 $dac_outputs
set_input_delay {*}$dac_clock -max 4.0 [get_ports time_sync]
set_input_delay {*}$dac_clock -min 0.0 [get_ports time_sync]

# adc port
# clk_adc comes back with the data, so its window counts from the clk_adc pin
set adc_inputs [get_ports {adc_i* adc_q* adc_valid}]
set_input_delay -clock clk_adc -max 3.7 $adc_inputs
set_input_delay -clock clk_adc -min 0.8 $adc_inputs

# scan ports
# chains 0 to 5 shift on clk_dac, 6 on clk_adc and 7 on clk_bb, and the tester
# takes 40% of the period on each side
set scan_clocks {clk_dac clk_dac clk_dac clk_dac clk_dac clk_dac clk_adc clk_bb}
foreach chain {0 1 2 3 4 5 6 7} clock $scan_clocks {
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set scan_clock [at_mean_arrival $clock]
    set_input_delay {*}$scan_clock -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$scan_clock -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$scan_clock -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$scan_clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# stream input fifo
# the gray write pointer and the write-side flags are sampled only by
# synchronizer first stages, so one clk_dac period bounds them with no hold check
set bb_to_dac [get_cells {u_bb_rx.g_wr_gray_dac*.u_sync.stage1* u_bb_rx.u_wr_up_dac.stage1* u_bb_rx.u_wr_echo_rd.stage1*}]
set_max_delay 8.169 -ignore_clock_latency -from [get_clocks clk_bb] -to $bb_to_dac
set_false_path -hold -from [get_clocks clk_bb] -to $bb_to_dac
# the gray read pointer and the read-side flags go back to clk_bb the same way
set dac_to_bb [get_cells {u_bb_rx.g_rd_gray_bb*.u_sync.stage1* u_bb_rx.u_rd_up_bb.stage1* u_bb_rx.u_rd_echo_bb.stage1*}]
set_max_delay 8.169 -ignore_clock_latency -from [get_clocks clk_dac] -to $dac_to_bb
set_false_path -hold -from [get_clocks clk_dac] -to $dac_to_bb
# the clk_dac reset clears both stages of the clk_bb copy of the read side's up
# flag. their data is 0 whenever that reset is released, so recovery is bounded
# like the data and removal is not checked
set dac_reset_to_bb [get_cells u_bb_rx.u_rd_up_bb.q*]
set_max_delay 8.169 -ignore_clock_latency -from [get_cells u_rst_dac.stage2*] -to $dac_reset_to_bb
set_false_path -hold -from [get_cells u_rst_dac.stage2*] -to $dac_reset_to_bb
# a fifo word is read only after the synchronized write pointer shows it, so
# its path is bounded like the pointer's and has no hold check
set bb_words [get_cells u_bb_rx.store*]
set_max_delay 8.169 -ignore_clock_latency -from $bb_words -to [get_clocks clk_dac]
set_false_path -hold -from $bb_words -to [get_clocks clk_dac]

# register port
# the request line and the host-side flags reach clk_dac only through
# synchronizer first stages
set reg_to_dac [get_cells {u_reg_port.u_req_dac.stage1* u_reg_port.u_bb_up_dac.stage1* u_reg_port.u_bb_echo_reg.stage1*}]
set_max_delay 8.169 -ignore_clock_latency -from [get_clocks clk_bb] -to $reg_to_dac
set_false_path -hold -from [get_clocks clk_bb] -to $reg_to_dac
# the acknowledge, the access-side flags and the interrupt level reach clk_bb
# only through synchronizer first stages
set reg_to_bb [get_cells {u_reg_port.u_ack_bb.stage1* u_reg_port.u_dac_up_bb.stage1* u_reg_port.u_dac_echo_bb.stage1* u_reg_port.u_irq.stage1*}]
set_max_delay 8.169 -ignore_clock_latency -from [get_clocks clk_dac] -to $reg_to_bb
set_false_path -hold -from [get_clocks clk_dac] -to $reg_to_bb
# address, write data and direction are held from before the request rises
# until the acknowledge returns, so they are bounded like the request
set reg_request [get_cells u_reg_port.host_*]
set_max_delay 8.169 -ignore_clock_latency -from $reg_request -to [get_clocks clk_dac]
set_false_path -hold -from $reg_request -to [get_clocks clk_dac]
# read data and error are held from before the acknowledge rises until the
# request falls, so they are bounded like the acknowledge
set reg_answer [get_cells u_reg_port.answer_*]
set_max_delay 8.169 -ignore_clock_latency -from $reg_answer -to [get_clocks clk_bb]
set_false_path -hold -from $reg_answer -to [get_clocks clk_bb]

# rate-matching fifo
# the write pointer msb reaches clk_dac only through the first stages of its
# rising and falling synchronizers. the FB_PHASE ranges assume that the toggle
# arrives within 1.0 ns of the clk_adc edge at the pointer register, so the
# bound is that rather than a period, still with no hold check
set msb_to_dac [get_cells {u_adc_port.u_msb.stage1* u_adc_port.u_msb_fall.stage1*}]
set_max_delay 1.0 -ignore_clock_latency -from [get_clocks clk_adc] -to $msb_to_dac
set_false_path -hold -from [get_clocks clk_adc] -to $msb_to_dac
# the clk_adc reset level reaches clk_dac only through a synchronizer first stage
set adc_to_dac [get_cells u_adc_port.u_adc_up_dac.stage1*]
set_max_delay 8.169 -ignore_clock_latency -from [get_clocks clk_adc] -to $adc_to_dac
set_false_path -hold -from [get_clocks clk_adc] -to $adc_to_dac
# the clk_dac reset level reaches clk_adc only through a synchronizer first stage
set dac_to_adc [get_cells u_adc_port.u_dac_up_adc.stage1*]
set_max_delay 8.169 -ignore_clock_latency -from [get_clocks clk_dac] -to $dac_to_adc
set_false_path -hold -from [get_clocks clk_dac] -to $dac_to_adc
# an entry is read at least two clk_adc cycles after it is written, and more
# than one after a slip of the read pointer, so one clk_dac period bounds its
# path with no hold check
set adc_words [get_cells u_adc_port.entry*]
set_max_delay 8.169 -ignore_clock_latency -from $adc_words -to [get_clocks clk_dac]
set_false_path -hold -from $adc_words -to [get_clocks clk_dac]

# resets
# rst_dac_n is sampled as data by the clk_dac reset synchronizer alone, and is
# declared on clk_dac only to start its bound of one clk_dac period
set_input_delay 0.0 -clock clk_dac [get_ports rst_dac_n]
set_max_delay 8.169 -ignore_clock_latency -from [get_ports rst_dac_n] -to [get_cells u_rst_dac.stage1*]
set_false_path -hold -from [get_ports rst_dac_n]
# rst_adc_n clears the clk_adc reset synchronizer alone and is released
# through it, so one clk_dac period bounds it with no removal check
set_input_delay 0.0 -clock clk_adc [get_ports rst_adc_n]
set_max_delay 8.169 -ignore_clock_latency -from [get_ports rst_adc_n] -to [get_cells u_rst_adc.stage*]
set_false_path -hold -from [get_ports rst_adc_n]
# rst_bb_n clears the clk_bb reset synchronizer alone and is released
# through it, so one clk_dac period bounds it with no removal check
set_input_delay 0.0 -clock clk_bb [get_ports rst_bb_n]
set_max_delay 8.169 -ignore_clock_latency -from [get_ports rst_bb_n] -to [get_cells u_rst_bb.stage*]
set_false_path -hold -from [get_ports rst_bb_n]

# scan enable in the flow
if {![info exists ::SIGNOFF_MODE]} {
    # the flow leaves scan_en free so that placement and hold repair see the
    # shift paths. it is static through every test cycle, so one clk_dac
    # period bounds its tree with no hold check
    set_input_delay 0.0 -clock clk_dac [get_ports scan_en]
    set_max_delay 8.169 -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}
