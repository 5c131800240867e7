source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage $flow_dir/7_eco3.odb
set block [ord::get_db_block]
set stream [open $report_dir/finish.txt w]

proc note { text } {
  global stream
  puts $text
  puts $stream $text
}

# cells left without a signal net
# In run pd3-route-2 the first ECO pass left place18123, the buffer between
# the MSB's flop and its synchronizers' first stages, on no net at all
# after the timing repair, and sign-off's structure check failed on its
# undriven input. Such a cell is taken out before the rows are filled.
set orphans {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  set signals 0
  set connected 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    incr signals
    if { [$iterm getNet] ne "NULL" } {
      incr connected
    }
  }
  if { $signals > 0 && $connected == 0 } {
    lappend orphans $inst
  }
}
foreach inst $orphans {
  note "cell on no signal net removed: [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
}
note "cells on no signal net removed: [llength $orphans]"

# cell names that start with a digit
# Verilog names start with a letter, and the netlist writer does not escape
# a name that starts with a digit. The ECO passes name their diodes after
# the pass (7_eco_diode_1, flow/diodes.tcl), and in run relayout-9-pd3 the
# hand-off's read-back stopped on the first of them in the netlist. Such a
# cell takes the prefix i_ here, before any netlist is written.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^[0-9]} $name] } {
    if { [$block findInst i_$name] ne "NULL" || ![$inst rename i_$name] } {
      utl::error FLW 98 "could not rename $name to i_$name"
    }
    incr renamed
  }
}
note "cells renamed from a name that starts with a digit: $renamed"

# fill
# The kit's decap cells break the Metal1 spacing rule M1.b against routed
# wires, so only the plain spacer cells fill the rows.
set fill_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] eq "CORE_SPACER" && ![string match *decap* [$master getName]] } {
      lappend fill_masters [$master getName]
    }
  }
}
if { [llength $fill_masters] == 0 } {
  utl::error FLW 60 "no fill cells in the libraries"
}
filler_placement -prefix FILLER_ $fill_masters
global_connect
check_supplies

# placement
utl::teeStringBegin
check_placement -verbose
set messages [utl::teeStringEnd]
if { [regexp {DPL-00\d\d} $messages] } {
  utl::error FLW 61 "illegal placement after fill"
}

# cell counts
set fill 0
set diodes 0
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -- [$master getType] {
    CORE_SPACER { incr fill; continue }
    CORE_ANTENNACELL { incr diodes }
  }
  if { [$master isBlock] } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}
note [format "standard cells %d (%.0f um2), of which antenna diodes %d, fill cells %d" $cells $cell_area $diodes $fill]
utl::teeStringBegin
report_design_area
note [string trim [utl::teeStringEnd]]

# routing checks
# The router's own checker runs again on the filled database, since a spacer
# cell's rails sit beside routed Metal1.
if { ![design_is_routed -verbose] } {
  utl::error FLW 62 "unrouted nets in the final database"
}
drt::check_drc -output_file $report_dir/final_drc.rpt
set file [open $report_dir/final_drc.rpt]
set report [read $file]
close $file
set markers [regexp -all -line {^\s*violation type:} $report]
if { $markers == 0 && [string trim $report] ne "" } {
  utl::error FLW 64 "unread lines in final_drc.rpt"
}
note "router check after fill: $markers markers"

# A marker that the last routing pass did not report is routed again: in
# run tx-route-1 the filled database showed one Metal2 spacing marker on a
# single net after a clean last pass. The nets that the markers name lose
# their wires and take new ones over their guides.
if { $markers > 0 && $markers <= 20 } {
  routing_layers
  global_route -start_incremental
  set rerouted {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $rerouted } {
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/final_reroute_drc.rpt -verbose 1
  drt::check_drc -output_file $report_dir/final_drc.rpt
  set file [open $report_dir/final_drc.rpt]
  set report [read $file]
  close $file
  set markers [regexp -all -line {^\s*violation type:} $report]
  if { $markers == 0 && [string trim $report] ne "" } {
    utl::error FLW 65 "unread lines in final_drc.rpt"
  }
  note "nets routed again for the markers: [join $rerouted {, }]; router check: $markers markers"
}
set antennas [check_antennas -report_file $report_dir/final_antennas.rpt]
note "antenna check: $antennas nets"
if { $markers > 0 || $antennas > 0 } {
  utl::error FLW 63 "final database has $markers routing markers and $antennas antenna nets"
}

# wire length by layer
utl::teeStringBegin
report_wire_length -detailed_route -summary
note [string trim [utl::teeStringEnd]]
close $stream

# hand-off files
write_stage 8_final
write_def $flow_dir/8_final.def
write_verilog -remove_cells $fill_masters $flow_dir/8_final.v

# picture without the rails, so that the cells and wires show
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $flow_dir/final.png
