# Placement figures of the interpolator pair and the ADC FIFO, read from a
# placed or later database (PLACE_DB) with the placement estimate, or with
# the slow corner's extraction (PLACE_SPEF): the cells south of u_taps1 on
# cones whose source and sink lie north of it, the interpolator registers
# south of it, the worst setup into each pair register bank, and the FIFO's
# distance from the ADC pins. Fails when a group it measures is empty.
source [file dirname [info script]]/../flow/common.tcl

if { [info exists ::env(PLACE_STAGE)] } {
  set ::clock_tree_built 1
}
load_stage $::env(PLACE_DB)
if { [info exists ::env(PLACE_SPEF)] } {
  read_spef -corner slow $::env(PLACE_SPEF)
  set parasitics "extraction [file tail $::env(PLACE_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set block [ord::get_db_block]
set failures 0
puts "placement figures of [file tail $::env(PLACE_DB)], $parasitics"

proc plain { inst } {
  return [string map {\\ ""} [$inst getName]]
}

proc microns { value } {
  return [ord::dbu_to_microns $value]
}

# the edge
set taps1 [$block findInst u_interp.u_taps1.u_macro]
set edge [[$taps1 getBBox] yMin]
puts [format "u_taps1 south edge at y %.1f um" [microns $edge]]

# cone ends north of the edge
# Sources are the interpolator's registers and its SRAMs' outputs, sinks
# their data inputs. Clock and supply nets carry no cone.
set north_source [dict create]
set north_sink [dict create]
set south_registers 0
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain $inst]
  if { ![string match u_interp.* $name] || !([$master isSequential] || [$master isBlock]) } {
    continue
  }
  lassign [$inst getLocation] x y
  if { [$master isSequential] } {
    incr registers
    if { $y < $edge } {
      incr south_registers
      continue
    }
  }
  dict set north_source $inst 1
  dict set north_sink $inst 1
}

proc signal_net { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
    return NULL
  }
  return $net
}

proc combinational { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isSequential] && ![$master isBlock] }]
}

# forward from the sources
set reached_forward [dict create]
set queue [dict keys $north_source]
while { [llength $queue] > 0 } {
  set next {}
  foreach inst $queue {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set net [signal_net $iterm]
      if { $net eq "NULL" } {
        continue
      }
      foreach load [$net getITerms] {
        set other [$load getInst]
        if { [$load isInputSignal] && [combinational $other] && ![dict exists $reached_forward $other] } {
          dict set reached_forward $other 1
          lappend next $other
        }
      }
    }
  }
  set queue $next
}

# backward from the sinks
set reached_backward [dict create]
set queue [dict keys $north_sink]
while { [llength $queue] > 0 } {
  set next {}
  foreach inst $queue {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set net [signal_net $iterm]
      if { $net eq "NULL" } {
        continue
      }
      foreach driver [$net getITerms] {
        set other [$driver getInst]
        if { [$driver isOutputSignal] && [combinational $other] && ![dict exists $reached_backward $other] } {
          dict set reached_backward $other 1
          lappend next $other
        }
      }
    }
  }
  set queue $next
}

set south_cones 0
set south_west 0
foreach inst [dict keys $reached_forward] {
  if { ![dict exists $reached_backward $inst] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $y < $edge } {
    incr south_cones
  }
}
puts "interpolator registers: $registers, south of u_taps1: $south_registers"
puts "cells on cones between interpolator registers or SRAMs north of u_taps1: [llength [dict keys $reached_forward]] reached forward, [llength [dict keys $reached_backward]] backward"
puts "cells south of u_taps1 on cones whose source and sink lie north of it: $south_cones"
if { $registers == 0 } {
  puts "FAIL  no interpolator register found"
  incr failures
}

# setup into the pair banks
foreach bank {pair_i pair_q quad_i quad_q} {
  set pins [get_pins -quiet "u_interp.${bank}*/D"]
  if { [llength $pins] == 0 } {
    puts "FAIL  no register of u_interp.$bank"
    incr failures
    continue
  }
  set paths [find_timing_paths -to $pins -path_delay max -scenes slow -group_path_count 1]
  if { [llength $paths] == 0 } {
    puts "FAIL  no path into u_interp.$bank"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  puts [format "worst setup into u_interp.%-7s %7.3f ns  %s -> %s" $bank [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# the ADC FIFO against its pins
set sum_x 0.0
set sum_y 0.0
set pins 0
foreach bterm [$block getBTerms] {
  if { [string match adc_* [$bterm getName]] } {
    set box [$bterm getBBox]
    set sum_x [expr { $sum_x + [$box xCenter] }]
    set sum_y [expr { $sum_y + [$box yCenter] }]
    incr pins
  }
}
set distances {}
if { $pins > 0 } {
  set pin_x [expr { $sum_x / $pins }]
  set pin_y [expr { $sum_y / $pins }]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isSequential] && [regexp {^u_adc_port\.(entry|wr_ptr)} [plain $inst]] } {
      lassign [$inst getLocation] x y
      lappend distances [microns [expr { int(abs($x - $pin_x) + abs($y - $pin_y)) }]]
    }
  }
}
if { [llength $distances] == 0 } {
  puts "FAIL  no ADC pin or FIFO register found"
  incr failures
} else {
  set sorted [lsort -real $distances]
  puts [format "ADC FIFO: %d registers, median %.0f um from the ADC pins, %.0f to %.0f um" [llength $sorted] \
    [lindex $sorted [expr { [llength $sorted] / 2 }]] [lindex $sorted 0] [lindex $sorted end]]
}

if { $failures > 0 } {
  puts "PLACE REPORT FAIL"
  exit 1
}
puts "PLACE REPORT PASS"
