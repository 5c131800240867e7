# Named paths of the placed database at the slow corner, on the placement
# estimate: the ten worst clk_dac endpoints, the worst path into each tap's
# multiplier registers, the index path to each gain SRAM's address pins and
# the product path from each tap back to the tap sum, the register read
# path from u_reg_port.acc_addr to answer_rdata and to its bit 4, the DAC
# port's registers and outputs, and the IQ_SWAP flops. Reads FLOW_DIR/5_place.odb
# (PATH_DB for another stage, with STAGE set for a built tree, and PATH_SPEF
# for the slow corner's extraction in place of the estimate) and writes
# named_paths.txt and named_paths_full.txt to FLOW_DIR/reports (PATH_OUT for
# another folder). A group that finds no path fails.
source [file dirname [info script]]/../flow/common.tcl

set stage_db $flow_dir/5_place.odb
if { [info exists ::env(PATH_DB)] } {
  set stage_db $::env(PATH_DB)
}
if { [info exists ::env(STAGE)] } {
  set ::clock_tree_built 1
}
load_stage $stage_db
# PATH_SPEF: an extraction of the slow corner (sign-off's) in place of the
# placement estimate, for a routed database
set parasitics "placement estimate"
if { [info exists ::env(PATH_SPEF)] } {
  read_spef -corner slow $::env(PATH_SPEF)
  set parasitics "extraction [file tail $::env(PATH_SPEF)]"
} else {
  estimate_parasitics -placement
}

if { [info exists ::env(PATH_OUT)] } {
  set report_dir $::env(PATH_OUT)
  file mkdir $report_dir
}
set taps [expr { [info exists ::env(PD_TAPS)] ? $::env(PD_TAPS) : 2 }]
set out [open $report_dir/named_paths.txt w]
set missing 0
set details {}

proc pins_of { pattern } {
  return [get_pins -quiet $pattern]
}

# one line a path: slack, start, end, data arrival
proc summary { title paths } {
  global out missing details
  if { [llength $paths] == 0 } {
    puts $out [format "%-44s no path found" $title]
    puts "FAIL  $title: no path found"
    incr missing
    return
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set line [format "%-44s slack %7.3f ns  %s -> %s" $title [get_property $path slack] $start $end]
  lappend details [list $title $start $end]
  puts $out $line
  puts $line
}

proc worst { args } {
  return [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1 \
    -slack_max 1e30 {*}$args]
}

puts $out "named paths at the slow corner, [file tail $stage_db], $parasitics"
puts $out ""
puts $out "ten worst clk_dac endpoints"
flush $out
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -slack_max 1e30 -path_group clk_dac]
foreach path $paths {
  puts $out [format "  %7.3f ns  %-60s from %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
if { [llength $paths] == 0 } {
  puts "FAIL  no clk_dac path"
  incr missing
}
puts $out ""

for { set m 0 } { $m < $taps } { incr m } {
  # a bracket in a name matches as a one-character wildcard
  set tap "u_pd.tap?$m?.u_tap"
  set mult [worst -to [pins_of "$tap.*_sum_reg*/D $tap.*_carry_reg*/D"]]
  summary "tap $m multiplier, first stage" $mult
  set second [worst -to [pins_of "$tap.ii_high*/D $tap.qq_high*/D $tap.iq_high*/D $tap.qi_high*/D \
    $tap.ii_low*/D $tap.qq_low*/D $tap.iq_low*/D $tap.qi_low*/D"]]
  summary "tap $m multiplier, second stage" $second
  set index [worst -from [pins_of "u_pd.mag_*/CLK u_pd.line_index*/CLK"] -to [pins_of "$tap.u_gain.addr_q*/D"]]
  summary "tap $m index to its gain SRAM" $index
  set product [worst -from [pins_of "$tap.prod_i_*/CLK $tap.prod_q_*/CLK"] -to [pins_of "u_pd.total_*/D"]]
  summary "tap $m product to the tap sum" $product
}
set read [worst -from [pins_of "u_reg_port.acc_addr*/CLK"] -to [pins_of "u_reg_port.answer_rdata*/D"]]
summary "register read, acc_addr to answer_rdata" $read
set read4 [worst -from [pins_of "u_reg_port.acc_addr*/CLK"] -to [pins_of "u_reg_port.answer_rdata?4?*/D"]]
summary "register read of bit 4" $read4
set dac [worst -to [pins_of "u_dac_port.dac_i*/D u_dac_port.dac_q*/D"]]
summary "DAC port registers" $dac
set dac_out [worst -to [get_ports "dac_i* dac_q* dac_valid"]]
summary "DAC port outputs" $dac_out

# IQ_SWAP flops
foreach {title pattern} {"CTRL bit 4 (IQ_SWAP)" "u_csr.ctrl?4?*" "DAC port burst copy" "u_dac_port.burst_swap*"} {
  set flops [get_cells -quiet $pattern]
  if { [llength $flops] == 0 } {
    puts $out [format "%-44s not in this design" $title]
    continue
  }
  summary "$title, into it" [worst -to [get_pins -of_objects $flops -filter "direction == input && name == D"]]
  summary "$title, from it" [worst -from [get_pins -of_objects $flops -filter "name == CLK"]]
}
close $out

# each named path in full
set stream [open $report_dir/named_paths_full.txt w]
close $stream
foreach item $details {
  lassign $item title start end
  set stream [open $report_dir/named_paths_full.txt a]
  puts $stream "\n=== $title"
  close $stream
  # an output path ends on a port
  set to [get_pins -quiet $end]
  if { [llength $to] == 0 } {
    set to [get_ports $end]
  }
  report_checks -path_delay max -scenes slow -from [get_pins $start] -to $to \
    -fields {slew cap fanout} -digits 3 >> $report_dir/named_paths_full.txt
}
if { $missing > 0 } {
  puts "NAMED PATHS FAIL: $missing group(s) without a path"
  exit 1
}
puts "NAMED PATHS done"
