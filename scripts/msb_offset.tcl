# Offset of the FIFO write pointer's MSB toggle at each synchronizer first
# stage, in sixteenths of a clk_dac period, from the routed trees: the data
# arrival at the stage's D from the clk_adc edge at the pin, less the stage's
# clk_dac arrival from its sampling edge. FB_PHASE selects the rising copy
# for 6 to 13 and the falling copy for 14 to 5, and with the actual phase
# within one sixteenth of FB_PHASE the toggle stays at least
# min(5 + offset, 2 - offset) sixteenths from the sampling edge, which must
# be at least 2. MSB_DB is the final database and MSB_SPEF the sign-off
# extraction with CORNER for slow and fast; MSB_EDIT names a script that
# edits the design first.
source [file dirname [info script]]/../flow/common.tcl

set sixteenth [expr { 8.170 / 16 }]
set ::clock_tree_built 1
load_stage $::env(MSB_DB)
foreach corner $corners {
  set files [glob -nocomplain [string map [list CORNER $corner] $::env(MSB_SPEF)]]
  if { [llength $files] != 1 } {
    puts "MSB OFFSET FAIL: [llength $files] extraction files for the $corner corner"
    exit 1
  }
  read_spef -corner $corner [lindex $files 0]
}
if { [info exists ::env(MSB_EDIT)] } {
  source $::env(MSB_EDIT)
}
set block [ord::get_db_block]
set failures 0

# the arrival at a clock pin from its own edge at the pin, midway between
# early and late, in ns
proc clock_at { pin corner } {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> path_corner clock edge] && $path_corner eq $corner } {
        set edge_time [lindex [[lindex [get_clocks $clock] 0] waveform] [expr { $edge eq "v" }]]
        lappend times [expr { [$path arrival] - $edge_time }]
      }
    }
    $paths finish
  }
  if { [llength $times] == 0 } {
    return ""
  }
  return [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9 }]
}

# the earliest and latest data arrival at a pin from clk_adc's edge, in ns;
# the first stages have no hold check, so no timing path gives the early one
proc data_at { pin corner } {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { [regexp {^\S+ (\S+) \S+ (\S+) ([\^v]) } [$path tag] -> path_corner clock edge] && $path_corner eq $corner
          && $clock eq "clk_adc" && ![string match "*(clock prop)*" [$path tag]] } {
          set edge_time [lindex [[lindex [get_clocks $clock] 0] waveform] [expr { $edge eq "v" }]]
          lappend times [expr { ([$path arrival] - $edge_time) * 1e9 }]
        }
      }
      $paths finish
    }
  }
  if { [llength $times] == 0 } {
    return ""
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

sta::find_timing
set worst 1e9
foreach {copy pattern} {rising u_adc_port.u_msb.stage1* falling u_adc_port.u_msb_fall.stage1*} {
  set cells {}
  foreach cell [get_cells -quiet $pattern] {
    if { [llength [get_pins -quiet [get_full_name $cell]/D]] == 1 } {
      lappend cells $cell
    }
  }
  if { [llength $cells] != 1 } {
    puts "FAIL  $copy copy: [llength $cells] first stages match $pattern"
    incr failures
    continue
  }
  set name [get_full_name [lindex $cells 0]]
  set clock_pin [sta::find_pin $name/CLK]
  set data_pin [sta::find_pin $name/D]
  foreach corner $corners {
    set dac [clock_at $clock_pin $corner]
    set data [data_at $data_pin $corner]
    set late [find_timing_paths -to [get_pins $name/D] -path_delay max -scenes $corner -group_path_count 1]
    if { $dac eq "" || $data eq "" || [llength $late] == 0 } {
      puts "FAIL  $copy copy, $corner: no clock arrival or data arrival at $name"
      incr failures
      continue
    }
    set start [get_full_name [get_property [lindex $late 0] startpoint]]
    lassign $data first last
    set low [expr { ($first - $dac) / $sixteenth }]
    set high [expr { ($last - $dac) / $sixteenth }]
    set margin [expr { min(5 + $low, 2 - $high) }]
    set worst [expr { min($worst, $margin) }]
    puts [format "%-7s copy %-4s %s from %s: data %.3f to %.3f ns, clk_dac %.3f ns, offset %+.2f to %+.2f sixteenths, margin %.2f" \
      $copy $corner $name $start $first $last $dac $low $high $margin]
  }
}
if { $worst < 1e9 } {
  puts [format "least margin %.2f sixteenths, at least 2.00" $worst]
}
if { $failures > 0 || $worst < 2.0 } {
  puts "MSB OFFSET FAIL"
  exit 1
}
puts "MSB OFFSET PASS"
