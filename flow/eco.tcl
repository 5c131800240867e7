source [file dirname [info script]]/common.tcl

# timing repair on the routed database, with the parasitics extracted from it
set ::clock_tree_built 1
load_stage $flow_dir/7_route.odb
set stream [open $report_dir/eco.txt w]

proc note { text } {
  global stream
  puts $text
  puts $stream $text
  flush $stream
}

# A search frees the paths of the one before it, so each slack is read
# before the next search.
proc worst_slack { name corner side } {
  set paths [find_timing_paths -path_group $name -path_delay $side -scenes $corner -group_path_count 1 -slack_max 1e30]
  if { [llength $paths] == 0 } {
    return nan
  }
  return [get_property [lindex $paths 0] slack]
}

proc slack_summary { tag } {
  global corners
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner $corners {
      set setup [worst_slack $name $corner max]
      set hold [worst_slack $name $corner min]
      note [format "%-6s %-8s %-5s setup %8.3f ns  hold %8.3f ns" $tag $name $corner $setup $hold]
    }
  }
}

# the extraction of the routed database (extract.tcl), one set for both corners
foreach corner $corners {
  read_spef -corner $corner $flow_dir/7_route.spef
}
slack_summary before

# repair
# Slew and capacitance first, since a long routed net shows as one slow gate,
# then setup and hold at both corners. Only new and resized cells move.
set start [clock seconds]
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
# each net's pins, their cells and places, to find the nets the repair
# touches: a resized cell keeps its name and place but not its pin shapes
# (in run route-3 four resized cells kept their old wires, and the router
# left five violations at their pins that no rerouting of other nets mended)
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
set original_master [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set original_master [$inst getName] [[$inst getMaster] getName]
}
set before [dict create]
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  dict set before [$net getName] [net_pins $net]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.03
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# a net whose pins changed or moved is routed again from scratch
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [net_pins $net] } {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
note "nets to route again: $rerouted"
global_route -end_incremental
note "repair and incremental global route: [expr { [clock seconds] - $start }] s"

# detailed route
# A pass stops after a bounded number of iterations. In run eco-2 the router
# came down from 946 to 2 violations within five iterations and then held
# those 2 for 50 more, and in run route-3 rerouting only the nets named at
# the markers took 5 violations to 10: they were Metal1 spacing and shorts at
# cell pins beside the rails, which no new route of the same cells mends.
# So the standard cells at each marker left are moved to a free place at
# least two sites from their neighbours, every other cell held, and every
# net on them is routed again; up to three more rounds.
proc route_eco { round } {
  global report_dir
  set start [clock seconds]
  utl::teeStringBegin
  detailed_route -output_drc $report_dir/eco_drc_$round.rpt -droute_end_iter 12 -verbose 1
  set messages [utl::teeStringEnd]
  set violations -1
  foreach {match count} [regexp -all -inline -line {Number of violations = (\d+)} $messages] {
    set violations $count
  }
  if { $violations < 0 } {
    utl::error FLW 81 "no violation count in the detailed route log"
  }
  note "detailed route $round: $violations violations, [expr { [clock seconds] - $start }] s"
  return $violations
}

set block [ord::get_db_block]
set round 1
set violations [route_eco $round]
while { $violations > 0 && $round < 4 } {
  set file [open $report_dir/eco_drc_$round.rpt]
  set markers [read $file]
  close $file

  # cells within 2 um of a marker
  set boxes {}
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)} $markers] {
    lappend boxes [list [ord::microns_to_dbu [expr { $x1 - 2.0 }]] [ord::microns_to_dbu [expr { $y1 - 2.0 }]] \
      [ord::microns_to_dbu [expr { $x2 + 2.0 }]] [ord::microns_to_dbu [expr { $y2 + 2.0 }]]]
  }
  if { [llength $boxes] == 0 } {
    utl::error FLW 82 "no marker places read from eco_drc_$round.rpt"
  }
  set movers {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker left bottom right top
      if { [$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom } {
        lappend movers $inst
        break
      }
    }
  }

  global_route -start_incremental
  # A cell that the repair resized goes back to its routed size: in run
  # route-3 the five markers that held through three rounds all lay at
  # resized cells.
  set restored 0
  foreach inst $movers {
    set name [$inst getName]
    if { [dict exists $original_master $name] && [dict get $original_master $name] ne [[$inst getMaster] getName] } {
      $inst swapMaster [[ord::get_db] findMaster [dict get $original_master $name]]
      incr restored
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movers $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set mover_names [lmap inst $movers { $inst getName }]
  if { [llength $movers] > 0 } {
    set_placement_padding -instances [get_cells $mover_names] -left 2 -right 2
    detailed_placement
    set_placement_padding -instances [get_cells $mover_names] -left 0 -right 0
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # nets named at the markers and every net on a moved cell
  set nets {}
  foreach name [regexp -all -inline {net:\S+} $markers] {
    set net [$block findNet [string range $name 4 end]]
    if { $net ne "NULL" } {
      lappend nets $net
    }
  }
  foreach inst $movers {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
  }
  set ripped 0
  foreach net [lsort -unique $nets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
  }
  global_connect
  global_route -end_incremental
  note "round [expr { $round + 1 }]: [llength $movers] cells at the markers moved ($restored back to their routed size), wires of $ripped nets routed again"
  if { $ripped == 0 && [llength $movers] == 0 } {
    break
  }
  incr round
  set violations [route_eco $round]
}

set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
note "antenna violations: $antennas nets"
if { $antennas > 0 && $violations == 0 } {
  repair_antennas
  global_connect
  incr round
  set violations [route_eco $round]
  set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
  note "antenna violations after repair: $antennas nets"
}

close $stream

# the ECO database replaces the routed one only when it is clean
if { $violations != 0 || $antennas != 0 } {
  write_stage 7_eco_partial
  utl::error FLW 80 "ECO left $violations route violations and $antennas antenna nets"
}
write_stage 7_eco
