source [file dirname [info script]]/../flow/common.tcl

# Insertion is the arrival of the rising clock edge at a sink, midway between
# the early and the late arrival, so the 5% derates cancel. SRAM clock pins
# count as sinks like the flops' clock pins. The ADC input branch is held to
# 0.6 ns within 0.15 ns.
set dac_window {2.2 2.7}
set leaf_window {2.45 2.6}
set sram_floor 2.2
set dac_skew 0.6
set other_skew 0.5
set other_insertion 2.7
set adc_branch {0.45 0.75}
set adc_spread 0.5

# design
read_libraries
read_db $::env(CLOCK_DB)
if { [info exists ::env(CLOCK_EDIT)] } {
  source $::env(CLOCK_EDIT)
}
set ::clock_tree_built 1
read_constraints
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" } {
  foreach corner $corners {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(CLOCK_SPEF)]
  }
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set block [ord::get_db_block]
sta::find_timing

proc microns { value } {
  return [ord::dbu_to_microns $value]
}

proc is_tree_cell { inst } {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# Clock pins below a net, through the buffers of its tree.
proc tree_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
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

proc is_gate { iterm } {
  return [expr { [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" }]
}

proc is_sram { iterm } {
  return [[[$iterm getInst] getMaster] isBlock]
}

proc clock_arrival { iterm } {
  set pin [sta::find_pin [$iterm getName]]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner] } {
        dict lappend times $corner [$path arrival]
      }
    }
    $paths finish
  }
  set arrival {}
  dict for {corner values} $times {
    set middle [expr { ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 }]
    dict set arrival $corner [expr { $middle * 1e9 }]
  }
  return $arrival
}

# {corner {min max}} over the sinks, empty when none is clocked.
proc spread { iterms } {
  global corners
  set result {}
  foreach corner $corners {
    set values {}
    foreach iterm $iterms {
      set arrival [clock_arrival $iterm]
      if { [dict exists $arrival $corner] } {
        lappend values [dict get $arrival $corner]
      } else {
        miss "[$iterm getName] has no propagated clock at the $corner corner"
      }
    }
    if { [llength $values] > 0 } {
      dict set result $corner [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  return $result
}

set misses {}
proc miss { text } {
  global misses
  lappend misses $text
}

# the planned leaf window is what the tree aims at inside the required
# window, so a leaf outside it is reported but fails nothing
set notes {}
proc note_aim { text } {
  global notes
  lappend notes $text
}

proc range_text { range corner } {
  if { ![dict exists $range $corner] } {
    return [format "%21s" "no clock"]
  }
  lassign [dict get $range $corner] low high
  return [format "%6.3f %6.3f %6.3f" $low $high [expr { $high - $low }]]
}

proc table_row { label count range } {
  puts [format "  %-24s %5d  %s  %s" $label $count [range_text $range slow] [range_text $range fast]]
}

proc table_head { title } {
  puts ""
  puts $title
  puts [format "  %-24s %5s  %6s %6s %6s  %6s %6s %6s" "" sinks "slow" max skew "fast" max skew]
}

# Checks one range at one corner against a window and names a miss.
proc hold_window { label range corner low high } {
  if { ![dict exists $range $corner] } {
    miss "$label: no sinks at the $corner corner"
    return
  }
  lassign [dict get $range $corner] first last
  if { $first < $low - 1e-6 || $last > $high + 1e-6 } {
    miss [format "%s: insertion %.3f to %.3f ns at the %s corner, outside %.2f to %.2f ns" \
      $label $first $last $corner $low $high]
  }
}

# Counts the flops outside the planned leaf window at the slow corner.
proc hold_leaves { label iterms } {
  global leaf_window
  lassign $leaf_window low high
  set early 0
  set late 0
  foreach iterm $iterms {
    set arrival [dict get [clock_arrival $iterm] slow]
    if { $arrival < $low - 1e-6 } {
      incr early
    } elseif { $arrival > $high + 1e-6 } {
      incr late
    }
  }
  if { $early + $late > 0 } {
    note_aim [format "%s: %d of %d before %.2f ns and %d after %.2f ns at the slow corner" \
      $label $early [llength $iterms] $low $late $high]
  }
}

proc hold_skew { label range limit } {
  global corners
  foreach corner $corners {
    if { ![dict exists $range $corner] } {
      continue
    }
    lassign [dict get $range $corner] first last
    if { $last - $first > $limit + 1e-6 } {
      miss [format "%s: skew %.3f ns at the %s corner, above %.2f ns" $label [expr { $last - $first }] $corner $limit]
    }
  }
}

puts "clock report for $::env(CLOCK_DB)"
puts "parasitics $parasitics, insertion in ns midway between early and late arrival"

# clk_dac regions
set dac_net [$block findNet clk_dac]
set gates {}
set ungated {}
foreach iterm [tree_sinks $dac_net] {
  if { [is_gate $iterm] } {
    lappend gates [$iterm getInst]
  } else {
    lappend ungated $iterm
  }
}

set all_dac $ungated
set regions {}
foreach gate $gates {
  set name [string map {\\ ""} [$gate getName]]
  if { [regexp {tap\[(\d+)\]} $name -> index] } {
    set region tap$index
  } elseif { ![regexp {_(framer|interp|capture|adapt|fb|reg)\M} $name -> region] } {
    set region $name
  }
  set sinks [tree_sinks [[$gate findITerm GCLK] getNet]]
  set region_sinks($region) $sinks
  set region_gate($region) $gate
  lappend all_dac {*}$sinks
  lappend regions $region
}
set regions [lsort -dictionary $regions]

puts ""
puts "clk_dac gates"
puts [format "  %-10s %-34s %8s %8s  %6s %6s" region instance x y slow fast]
foreach region $regions {
  set gate $region_gate($region)
  lassign [$gate getLocation] x y
  set arrival [clock_arrival [$gate findITerm CLK]]
  puts [format "  %-10s %-34s %8.1f %8.1f  %6.3f %6.3f" $region [string map {\\ ""} [$gate getName]] \
    [microns $x] [microns $y] [dict get $arrival slow] [dict get $arrival fast]]
}

table_head "clk_dac sinks"
set srams {}
foreach region $regions {
  set leaves {}
  foreach iterm $region_sinks($region) {
    if { [is_sram $iterm] } {
      lappend srams $iterm
    } else {
      lappend leaves $iterm
    }
  }
  set range [spread $leaves]
  table_row "$region flops" [llength $leaves] $range
  hold_leaves "clk_dac $region flops" $leaves
}
set range [spread $ungated]
table_row "ungated flops" [llength $ungated] $range
hold_leaves "clk_dac ungated flops" $ungated
foreach iterm $srams {
  set range [spread [list $iterm]]
  table_row [lindex [split [string map {\\ ""} [[$iterm getInst] getName]] .] 1]/[[$iterm getMTerm] getName] 1 $range
  hold_window "clk_dac SRAM [[$iterm getInst] getName]" $range slow $sram_floor [lindex $dac_window 1]
}
set range [spread $all_dac]
table_row "clk_dac, all sinks" [llength $all_dac] $range
hold_window "clk_dac" $range slow {*}$dac_window
hold_skew "clk_dac" $range $dac_skew
set dac_count [llength $all_dac]

# clk_adc
# The ADC input registers are the first registers behind the adc_* ports.
set adc_inputs {}
set frontier {}
foreach bterm [$block getBTerms] {
  if { [string match adc_* [$bterm getName]] && [$bterm getNet] ne "NULL" } {
    lappend frontier [$bterm getNet]
  }
}
for { set level 0 } { $level < 4 && [llength $frontier] > 0 } { incr level } {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isSequential] } {
        set clock_pin [$inst findITerm CLK]
        if { $clock_pin ne "NULL" && [lsearch -exact $adc_inputs $clock_pin] < 0 } {
          lappend adc_inputs $clock_pin
        }
      } else {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set frontier $next
}
set adc_rest {}
set all_adc [tree_sinks [$block findNet clk_adc]]
foreach iterm $all_adc {
  if { [lsearch -exact $adc_inputs $iterm] < 0 } {
    lappend adc_rest $iterm
  }
}

table_head "clk_adc sinks"
set input_range [spread $adc_inputs]
table_row "ADC input registers" [llength $adc_inputs] $input_range
set rest_range [spread $adc_rest]
table_row "other flops" [llength $adc_rest] $rest_range
set range [spread $all_adc]
table_row "clk_adc, all sinks" [llength $all_adc] $range
if { [llength $adc_inputs] == 0 } {
  miss "clk_adc: no ADC input registers found behind the adc_* ports"
} else {
  hold_window "clk_adc ADC input registers" $input_range slow {*}$adc_branch
  if { [dict exists $rest_range slow] } {
    lassign [dict get $input_range slow] input_low input_high
    set centre [expr { ($input_low + $input_high) / 2 }]
    hold_window "clk_adc other flops against the input branch" $rest_range slow \
      [expr { $centre - $adc_spread }] [expr { $centre + $adc_spread }]
  }
}
hold_window "clk_adc" $range slow 0 $other_insertion
hold_skew "clk_adc" $range $other_skew

# clk_bb
table_head "clk_bb sinks"
set all_bb [tree_sinks [$block findNet clk_bb]]
set range [spread $all_bb]
table_row "clk_bb, all sinks" [llength $all_bb] $range
hold_window "clk_bb" $range slow 0 $other_insertion
hold_skew "clk_bb" $range $other_skew

# verdict
puts ""
foreach text $notes {
  puts "NOTE planned leaf window: $text"
}
if { [llength $misses] > 0 } {
  foreach text $misses {
    puts "MISS $text"
  }
  puts "CLOCK REPORT FAIL: [llength $misses] target(s) missed"
  exit 1
}
puts "CLOCK REPORT PASS"
