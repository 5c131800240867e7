# clk_adc taps of a final database: each tap's place, its distance from the
# clk_adc pin, the flops behind it and their insertion at each corner, midway
# between early and late arrival. BAND_DB is the database, BAND_SPEF the
# extraction with CORNER for the corner's name. A tap that is missing or
# clocks no flop fails.
source [file dirname [info script]]/../flow/common.tcl

read_libraries
read_db $::env(BAND_DB)
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(BAND_SPEF)]
}
set block [ord::get_db_block]
sta::find_timing

proc is_tree_cell { inst } {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc tree_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" } {
      continue
    }
    if { [is_tree_cell $inst] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc clock_arrival { iterm } {
  set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> corner clock edge] } {
        dict lappend times $corner [$path arrival]
      }
    }
    $paths finish
  }
  set arrival {}
  dict for {corner values} $times {
    dict set arrival $corner [expr { ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 * 1e9 }]
  }
  return $arrival
}

# clk_adc pin
set box [[lindex [[$block findBTerm clk_adc] getBPins] 0] getBBox]
set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]

set failed 0
puts "clk_adc taps of [file tail $::env(BAND_DB)], lower-left corner of each tap buffer (scripts/adc_bands.tcl)"
foreach name {tap_adc_inputs tap_adc_rest tap_adc_rest_0 tap_adc_rest_1 tap_adc_rest_2} {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    puts "FAIL $name: no such tap"
    set failed 1
    continue
  }
  set flops {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      foreach sink [tree_sinks [$iterm getNet]] {
        if { [[[$sink getInst] getMaster] isSequential] } {
          lappend flops $sink
        }
      }
    }
  }
  if { [llength $flops] == 0 } {
    puts "FAIL $name: no flop behind it"
    set failed 1
    continue
  }
  set ranges {}
  foreach flop $flops {
    dict for {corner value} [clock_arrival $flop] {
      dict lappend ranges $corner $value
    }
  }
  lassign [$inst getLocation] x y
  set line [format "%-15s %7.1f %7.1f um  %5.1f um from the pin  %3d flops" $name \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [expr { abs($x - $pin_x) + abs($y - $pin_y) }]] [llength $flops]]
  dict for {corner values} $ranges {
    append line [format "  %s %.3f to %.3f ns" $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts $line
}
if { $failed } {
  puts "ADC BANDS FAIL"
  exit 1
}
puts "ADC BANDS done"
