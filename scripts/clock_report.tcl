source [file dirname [info script]]/../flow/common.tcl

# Insertion is the arrival of the clock edge at a sink, midway between the
# early and the late arrival, so the 5% derates cancel. SRAM clock pins count
# as sinks like the flops' clock pins.
set dac_window {2.2 2.7}
set dac_skew 0.6
set other_skew 0.5
set other_insertion 2.7
set gated_floor 90.0

# plan windows
# The ADC input branch is held to 0.6 ns within 0.15 ns, and the rest of
# clk_adc within 0.5 ns of its centre.
set leaf_window {2.45 2.6}
set adc_branch {0.45 0.75}
set adc_spread 0.5

# regions with a clock gate of their own, beside one for each predistorter tap
set planned_regions {framer interp capture adapt fb reg}

# ungated clk_dac groups by instance name, the first match winning
# stage1, stage2 and q are the registers of sync_cell and reset_sync.
set ungated_groups {
  synchronizers {\.(stage1|stage2|q)(\$|$)}
  servo {^u_servo\.}
  "configuration registers" {^u_csr\.}
  "DAC port" {^u_dac_port\.}
}

# design
read_libraries
read_db $::env(CLOCK_DB)
if { [info exists ::env(CLOCK_EDIT)] } {
  source $::env(CLOCK_EDIT)
}
set ::clock_tree_built 1
read_constraints

# A file as the report names it: relative to the repository (the current
# folder) or to the build folder, so that the report names no machine's path.
proc shown_path { path } {
  set roots [list [pwd] ""]
  if { [info exists ::env(FLOW_DIR)] } {
    lappend roots $::env(FLOW_DIR) "build folder "
  }
  # as given first, then with links resolved
  foreach form { raw normalized } {
    foreach { root prefix } $roots {
      if { $form eq "normalized" } {
        set root [file normalize $root]
        set path [file normalize $path]
      }
      if { [string first "$root/" $path] == 0 } {
        return "$prefix[string range $path [expr { [string length $root] + 1 }] end]"
      }
    }
  }
  return "[file tail $path] (outside the repository and the build folder)"
}

# parasitics
# CLOCK_SPEF is one file for both corners, or a pattern in which CORNER stands
# for the corner's name and * for the rest of it, as in sign-off's own
# extraction (slow_1p08V_125C.spef with maximum RC, fast_1p32V_m40C.spef with
# minimum RC). Both corners are timed in one session: on run route-3's
# database the arrivals match those of one session per corner within 0.1 ps.
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" } {
  set parasitics "extracted,"
  foreach corner $corners {
    set pattern [string map [list CORNER $corner] $::env(CLOCK_SPEF)]
    set files [glob -nocomplain -- $pattern]
    if { [llength $files] != 1 } {
      utl::error FLW 84 "[llength $files] SPEF files match $pattern for the $corner corner, expected one"
    }
    read_spef -corner $corner [lindex $files 0]
    append parasitics " $corner [shown_path [lindex $files 0]]"
  }
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set block [ord::get_db_block]
sta::find_timing

proc microns { value } {
  return [ord::dbu_to_microns $value]
}

proc plain { name } {
  return [string map {\\ ""} $name]
}

proc is_tree_cell { inst } {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc is_gate { iterm } {
  return [string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]
}

proc is_sram { iterm } {
  return [[[$iterm getInst] getMaster] isBlock]
}

proc is_flop { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { [$master isSequential] && ![$master isBlock] && ![is_gate $iterm] }]
}

# Clock pins below a net, through the buffers and inverters of its tree. The
# tree builder's dummy loads have no output net and the router's antenna
# diodes clock nothing, so neither counts as a sink.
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

# Arrival of the clock edge that a pin's rising edge stands for, in ns at each
# corner. A flop behind an inverted clock is timed from the falling source
# edge, so that edge's own time is taken off.
set arrivals {}
proc clock_arrival { iterm } {
  global arrivals
  set name [$iterm getName]
  if { [dict exists $arrivals $name] } {
    return [dict get $arrivals $name]
  }
  set pin [sta::find_pin $name]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> corner clock edge] } {
        set edge_time [lindex [[lindex [get_clocks $clock] 0] waveform] [expr { $edge eq "v" }]]
        dict lappend times $corner [expr { [$path arrival] - $edge_time }]
      }
    }
    $paths finish
  }
  set arrival {}
  dict for {corner values} $times {
    set middle [expr { ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 }]
    dict set arrival $corner [expr { $middle * 1e9 }]
  }
  dict set arrivals $name $arrival
  return $arrival
}

set misses {}
proc miss { text } {
  global misses
  if { [lsearch -exact $misses $text] < 0 } {
    lappend misses $text
  }
}

# the planned leaf window is what the tree aims at inside the required
# window, so a leaf outside it is reported but fails nothing
set notes {}
proc note_aim { text } {
  global notes
  lappend notes $text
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
        miss "[plain [$iterm getName]] has no propagated clock at the $corner corner"
      }
    }
    if { [llength $values] > 0 } {
      dict set result $corner [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  return $result
}

proc range_text { range corner } {
  if { ![dict exists $range $corner] } {
    return [format "%20s" "no clock"]
  }
  lassign [dict get $range $corner] low high
  return [format "%6.3f %6.3f %6.3f" $low $high [expr { $high - $low }]]
}

proc table_row { label count range } {
  puts [format "  %-40s %5d  %s  %s" $label $count [range_text $range slow] [range_text $range fast]]
}

proc table_head { title } {
  puts ""
  puts $title
  puts [format "  %-40s %5s  %6s %6s %6s  %6s %6s %6s" "" sinks slow max skew fast max skew]
}

# targets and plan windows, printed after the tables
set target_rows {}
proc target_row { label figure target met } {
  global target_rows
  lappend target_rows [list $label $figure $target [expr { $met ? "met" : "missed" }]]
}

proc window_met { range corner low high } {
  lassign [dict get $range $corner] first last
  return [expr { $first >= $low - 1e-6 && $last <= $high + 1e-6 }]
}

# Holds one range at one corner to a window, and names a miss.
proc hold_window { label range corner low high } {
  if { ![dict exists $range $corner] } {
    miss "$label: no sinks at the $corner corner"
    return 0
  }
  lassign [dict get $range $corner] first last
  if { ![window_met $range $corner $low $high] } {
    miss [format "%s: insertion %.3f to %.3f ns at the %s corner, outside %.2f to %.2f ns" \
      $label $first $last $corner $low $high]
    return 0
  }
  return 1
}

proc hold_skew { label range limit } {
  global corners
  foreach corner $corners {
    if { ![dict exists $range $corner] } {
      miss "$label: no sinks at the $corner corner"
      continue
    }
    lassign [dict get $range $corner] first last
    set skew [expr { $last - $first }]
    set met [expr { $skew <= $limit + 1e-6 }]
    if { !$met } {
      miss [format "%s: skew %.3f ns at the %s corner, above %.2f ns" $label $skew $corner $limit]
    }
    target_row "$label skew, $corner" [format "%.3f ns" $skew] [format "at most %.2f ns" $limit] $met
  }
}

proc hold_latest { label range limit } {
  global corners
  foreach corner $corners {
    if { ![dict exists $range $corner] } {
      continue
    }
    lassign [dict get $range $corner] first last
    set met [hold_window $label $range $corner 0 $limit]
    target_row "$label insertion, $corner" [format "%.3f to %.3f ns" $first $last] \
      [format "at most %.2f ns" $limit] $met
  }
}

# Counts the flops outside the planned leaf window at the slow corner.
proc hold_leaves { label iterms } {
  global leaf_window
  lassign $leaf_window low high
  set early 0
  set late 0
  foreach iterm $iterms {
    set arrival [clock_arrival $iterm]
    if { ![is_flop $iterm] || ![dict exists $arrival slow] } {
      continue
    }
    set slow [dict get $arrival slow]
    if { $slow < $low - 1e-6 } {
      incr early
    } elseif { $slow > $high + 1e-6 } {
      incr late
    }
  }
  if { $early + $late > 0 } {
    note_aim [format "%s: %d of %d before %.2f ns and %d after %.2f ns at the slow corner" \
      $label $early [llength $iterms] $low $late $high]
  }
}

# routed trunk length
# The router writes each wire as separate segments and vias, which meet at
# shared points or end on another segment, so the graph is built from the
# points and every segment is cut at the points that lie on it.
proc wire_graph { net } {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set segments {}
  set vias {}
  set keys {}
  set layer ""
  set previous ""
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode == $::odb::dbWireDecoder_PATH } {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif { $opcode == $::odb::dbWireDecoder_JUNCTION || $opcode == $::odb::dbWireDecoder_SHORT } {
      set layer [[$decoder getLayer] getName]
      set previous [dict get $keys [$decoder getJunctionValue]]
    } elseif { $opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint] x y
      set point [list $x $y $layer]
      if { $previous ne "" && $previous ne $point } {
        lappend segments [list $previous $point]
      }
      set previous $point
      dict set keys [$decoder getJunctionId] $point
    } elseif { $opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA } {
      lassign $previous x y
      set layer [[$decoder getLayer] getName]
      set point [list $x $y $layer]
      lappend vias [list $previous $point]
      set previous $point
      dict set keys [$decoder getJunctionId] $point
    }
  }
  rename $decoder ""

  set points {}
  foreach pair [concat $segments $vias] {
    foreach point $pair {
      dict set points $point 1
    }
  }
  set edges {}
  foreach pair $vias {
    lassign $pair from to
    dict lappend edges $from [list $to 0]
    dict lappend edges $to [list $from 0]
  }
  foreach pair $segments {
    lassign $pair from to
    lassign $from x1 y1 layer
    lassign $to x2 y2
    set along {}
    foreach point [dict keys $points] {
      lassign $point x y point_layer
      if { $point_layer eq $layer && $x >= min($x1, $x2) && $x <= max($x1, $x2) \
        && $y >= min($y1, $y2) && $y <= max($y1, $y2) } {
        lappend along [list [expr { abs($x - $x1) + abs($y - $y1) }] $point]
      }
    }
    set along [lsort -integer -index 0 $along]
    for { set index 1 } { $index < [llength $along] } { incr index } {
      lassign [lindex $along [expr { $index - 1 }]] start_offset start
      lassign [lindex $along $index] end_offset end
      set length [expr { $end_offset - $start_offset }]
      dict lappend edges $start [list $end $length]
      dict lappend edges $end [list $start $length]
    }
  }
  return [list [dict keys $points] $edges]
}

# Pin shapes of an instance pin or a block pin, as {layer xMin yMin xMax yMax}.
proc pin_shapes { term } {
  set shapes {}
  if { [string match *dbBTerm* $term] } {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  } else {
    set box [$term getBBox]
    foreach mpin [[$term getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if { [$geometry getTechLayer] ne "NULL" } {
          lappend shapes [list [[$geometry getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

proc points_on { points term } {
  set found {}
  foreach shape [pin_shapes $term] {
    lassign $shape layer left bottom right top
    foreach point $points {
      lassign $point x y point_layer
      if { $point_layer eq $layer && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top } {
        lappend found $point
      }
    }
  }
  return [lsort -unique $found]
}

# Routed length in microns from one pin of a net to another, or "" when the
# wire does not join them.
set graphs {}
proc routed_length { net from to } {
  global graphs
  set name [$net getName]
  if { ![dict exists $graphs $name] } {
    if { [$net getWire] eq "NULL" } {
      return ""
    }
    dict set graphs $name [wire_graph $net]
  }
  lassign [dict get $graphs $name] points edges
  set sources [points_on $points $from]
  set targets [points_on $points $to]
  if { [llength $sources] == 0 || [llength $targets] == 0 } {
    return ""
  }
  set distance {}
  foreach point $sources {
    dict set distance $point 0
  }
  set open $sources
  set done {}
  while { [llength $open] > 0 } {
    set best [lindex $open 0]
    foreach point $open {
      if { [dict get $distance $point] < [dict get $distance $best] } {
        set best $point
      }
    }
    set open [lsearch -all -inline -exact -not $open $best]
    dict set done $best 1
    if { [lsearch -exact $targets $best] >= 0 } {
      return [microns [dict get $distance $best]]
    }
    if { ![dict exists $edges $best] } {
      continue
    }
    foreach edge [dict get $edges $best] {
      lassign $edge next length
      if { [dict exists $done $next] } {
        continue
      }
      set total [expr { [dict get $distance $best] + $length }]
      if { ![dict exists $distance $next] || $total < [dict get $distance $next] } {
        if { ![dict exists $distance $next] } {
          lappend open $next
        }
        dict set distance $next $total
      }
    }
  }
  return ""
}

proc centre { term } {
  set box [$term getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The trunk above a clock pin, from the clk_dac pin through the trunk
# buffers, as a list of {net driver load}.
proc trunk_hops { iterm } {
  set hops {}
  set load $iterm
  while { 1 } {
    set net [$load getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [linsert $hops 0 [list $net $bterm $load]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" || ![is_tree_cell [$driver getInst]] } {
      return ""
    }
    set hops [linsert $hops 0 [list $net $driver $load]]
    set load [[$driver getInst] findITerm A]
  }
}

# Trunk position of a clock pin: the routed length along the trunk, and the
# Manhattan length between the pins that the trunk passes. The routed length
# is "" on a database without clock routes.
set routed [expr { [[$block findNet clk_dac] getWire] ne "NULL" }]
proc trunk_position { iterm } {
  global routed
  set hops [trunk_hops $iterm]
  if { $hops eq "" } {
    miss "[plain [$iterm getName]] is not reached from the clk_dac pin through buffers"
    return [list "" 0]
  }
  set wire 0.0
  set direct 0.0
  foreach hop $hops {
    lassign $hop net driver load
    lassign [centre $driver] x1 y1
    lassign [centre $load] x2 y2
    set direct [expr { $direct + [microns [expr { abs($x1 - $x2) + abs($y1 - $y2) }]] }]
    if { !$routed || $wire eq "" } {
      continue
    }
    set length [routed_length $net $driver $load]
    if { $length eq "" } {
      miss "[plain [$iterm getName]]: the routed wire of net [plain [$net getName]] does not join\
        [plain [$driver getName]] to [plain [$load getName]]"
      set wire ""
    } else {
      set wire [expr { $wire + $length }]
    }
  }
  if { !$routed } {
    set wire ""
  }
  return [list $wire $direct]
}

proc number { value format } {
  if { $value eq "" } {
    return [format [regsub {\.\d+f} $format s] none]
  }
  return [format $format $value]
}

puts "clock report for [shown_path $::env(CLOCK_DB)]"
puts "parasitics $parasitics"
puts "insertion in ns midway between early and late arrival, trunk position in um from the clk_dac pin"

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

set tap_regions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {^u_pd\.tap\[(\d+)\]} [plain [$inst getName]] -> index] } {
    lappend tap_regions tap$index
  }
}
set tap_regions [lsort -dictionary -unique $tap_regions]
set expected [concat [lrange $planned_regions 0 1] $tap_regions [lrange $planned_regions 2 end]]

set regions {}
foreach gate $gates {
  set name [plain [$gate getName]]
  if { [regexp {tap\[(\d+)\]} $name -> index] } {
    set region tap$index
  } elseif { ![regexp {_(framer|interp|capture|adapt|fb|reg)\M} $name -> region] } {
    set region $name
  }
  set region_gate($region) $gate
  set region_sinks($region) [tree_sinks [[$gate findITerm GCLK] getNet]]
  lappend regions $region
}
set ordered {}
foreach region $expected {
  if { [lsearch -exact $regions $region] >= 0 } {
    lappend ordered $region
  } else {
    miss "clk_dac: no clock gate for region $region"
  }
}
foreach region [lsort -dictionary $regions] {
  if { [lsearch -exact $expected $region] < 0 } {
    lappend ordered $region
  }
}
set regions $ordered

# ungated taps
# Each ungated sink hangs on the trunk through a tap of its own branch, the
# first cell below a net that also feeds a clock gate's trunk.
set trunk_nets {}
foreach region $regions {
  foreach hop [trunk_hops [$region_gate($region) findITerm CLK]] {
    dict set trunk_nets [[lindex $hop 0] getName] 1
  }
}
set taps {}
foreach iterm $ungated {
  set load $iterm
  while { ![dict exists $trunk_nets [[$load getNet] getName]] } {
    set driver ""
    foreach candidate [[$load getNet] getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      break
    }
    set load [[$driver getInst] findITerm A]
  }
  dict lappend taps $load $iterm
}

puts ""
puts "clk_dac gates and ungated taps"
puts [format "  %-8s %-24s %7s %7s  %7s %9s  %6s %6s" region instance x y routed Manhattan slow fast]
set branch_rows {}
foreach region $regions {
  lappend branch_rows [list $region [$region_gate($region) findITerm CLK]]
}
foreach tap [dict keys $taps] {
  lappend branch_rows [list ungated $tap]
}
foreach row $branch_rows {
  lassign $row region iterm
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  lassign [trunk_position $iterm] wire direct
  set arrival [clock_arrival $iterm]
  set slow [expr { [dict exists $arrival slow] ? [dict get $arrival slow] : "" }]
  set fast [expr { [dict exists $arrival fast] ? [dict get $arrival fast] : "" }]
  puts [format "  %-8s %-24s %7.1f %7.1f  %s %s  %s %s" $region [plain [$inst getName]] \
    [microns $x] [microns $y] [number $wire %7.1f] [number $direct %9.1f] [number $slow %6.3f] [number $fast %6.3f]]
}
if { !$routed } {
  puts "  no routed clock wires, so no routed trunk length"
}

# sinks of each region, its SRAM clock pins on lines of their own
table_head "clk_dac leaves"
set srams {}
set gated_flops 0
foreach region $regions {
  set flops {}
  set region_srams {}
  foreach iterm $region_sinks($region) {
    if { [is_sram $iterm] } {
      lappend region_srams $iterm
    } else {
      lappend flops $iterm
    }
    if { [is_flop $iterm] } {
      incr gated_flops
    }
  }
  table_row $region [llength $region_sinks($region)] [spread $region_sinks($region)]
  if { [llength $region_srams] > 0 } {
    table_row "  flops" [llength $flops] [spread $flops]
  }
  foreach iterm $region_srams {
    table_row "  [plain [$iterm getName]]" 1 [spread [list $iterm]]
    lappend srams $iterm
  }
  hold_leaves "clk_dac $region flops" $flops
}

set grouped {}
set ungated_flops 0
foreach iterm $ungated {
  set name [plain [[$iterm getInst] getName]]
  set group other
  foreach {label pattern} $ungated_groups {
    if { [regexp $pattern $name] } {
      set group $label
      break
    }
  }
  if { [is_sram $iterm] } {
    lappend srams $iterm
  }
  if { [is_flop $iterm] } {
    incr ungated_flops
  }
  dict lappend grouped $group $iterm
}
foreach group [concat [dict keys $ungated_groups] other] {
  if { ![dict exists $grouped $group] } {
    if { $group ne "other" } {
      miss "clk_dac: no ungated $group flops found"
    }
    continue
  }
  set iterms [dict get $grouped $group]
  table_row "ungated $group" [llength $iterms] [spread $iterms]
  hold_leaves "clk_dac ungated $group" $iterms
  if { $group eq "other" } {
    foreach iterm $iterms {
      table_row "  [plain [$iterm getName]]" 1 [spread [list $iterm]]
    }
  }
}

set all_dac $ungated
foreach region $regions {
  lappend all_dac {*}$region_sinks($region)
}
set dac_range [spread $all_dac]
table_row "clk_dac, all sinks" [llength $all_dac] $dac_range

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

table_head "clk_adc leaves"
set input_range [spread $adc_inputs]
table_row "ADC input registers" [llength $adc_inputs] $input_range
set rest_range [spread $adc_rest]
table_row "other flops" [llength $adc_rest] $rest_range
set adc_range [spread $all_adc]
table_row "clk_adc, all sinks" [llength $all_adc] $adc_range

# clk_bb
table_head "clk_bb leaves"
set all_bb [tree_sinks [$block findNet clk_bb]]
set bb_range [spread $all_bb]
table_row "clk_bb, all sinks" [llength $all_bb] $bb_range

# targets
lassign $dac_window dac_low dac_high
if { [dict exists $dac_range slow] } {
  set met [hold_window "clk_dac" $dac_range slow $dac_low $dac_high]
  target_row "clk_dac insertion, slow, all sinks" [format "%.3f to %.3f ns" {*}[dict get $dac_range slow]] \
    [format "%.2f to %.2f ns" $dac_low $dac_high] $met
}
foreach iterm $srams {
  set range [spread [list $iterm]]
  set met [hold_window "clk_dac SRAM [plain [[$iterm getInst] getName]]" $range slow $dac_low $dac_high]
  if { [dict exists $range slow] } {
    target_row "  [plain [$iterm getName]]" [format "%.3f ns" [lindex [dict get $range slow] 0]] \
      [format "%.2f to %.2f ns" $dac_low $dac_high] $met
  }
}
hold_skew "clk_dac" $dac_range $dac_skew
hold_latest "clk_adc" $adc_range $other_insertion
hold_skew "clk_adc" $adc_range $other_skew
hold_latest "clk_bb" $bb_range $other_insertion
hold_skew "clk_bb" $bb_range $other_skew

# The share counts flops as the gated share check does: SRAMs and clock gates
# are not flops.
set dac_flops [expr { $gated_flops + $ungated_flops }]
set share [expr { 100.0 * $gated_flops / max($dac_flops, 1) }]
set met [expr { $dac_flops > 0 && $share >= $gated_floor }]
if { !$met } {
  miss [format "clk_dac flops behind clock gates: %d of %d, %.1f%%, under %.0f%%" \
    $gated_flops $dac_flops $share $gated_floor]
}
target_row "clk_dac flops behind clock gates" [format "%d of %d, %.1f%%" $gated_flops $dac_flops $share] \
  [format "at least %.0f%%" $gated_floor] $met

puts ""
puts "targets"
foreach row $target_rows {
  puts [format "  %-44s %-22s %-16s %s" {*}$row]
}

# plan windows
set plan_rows {}
lassign $adc_branch branch_low branch_high
if { [llength $adc_inputs] == 0 } {
  miss "clk_adc: no ADC input registers found behind the adc_* ports"
} elseif { [dict exists $input_range slow] } {
  set met [hold_window "clk_adc ADC input registers" $input_range slow $branch_low $branch_high]
  lappend plan_rows [list "clk_adc ADC input branch, slow" [format "%.3f to %.3f ns" {*}[dict get $input_range slow]] \
    [format "%.2f to %.2f ns" $branch_low $branch_high] [expr { $met ? "met" : "missed" }]]
  if { [dict exists $rest_range slow] } {
    lassign [dict get $input_range slow] input_low input_high
    set middle [expr { ($input_low + $input_high) / 2 }]
    set low [expr { $middle - $adc_spread }]
    set high [expr { $middle + $adc_spread }]
    set met [hold_window "clk_adc other flops against the input branch" $rest_range slow $low $high]
    lappend plan_rows [list "clk_adc rest against the input branch" [format "%.3f to %.3f ns" {*}[dict get $rest_range slow]] \
      [format "%.2f to %.2f ns" $low $high] [expr { $met ? "met" : "missed" }]]
  }
}
puts ""
puts "plan windows"
foreach row $plan_rows {
  puts [format "  %-44s %-22s %-16s %s" {*}$row]
}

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
