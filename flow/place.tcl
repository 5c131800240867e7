source [file dirname [info script]]/common.tcl

load_stage $flow_dir/4_pdn.odb
set_routing_layers -signal [join $signal_layers -]
set block [ord::get_db_block]

# east pin registers
# The DAC output and ADC input registers stand beside their pins at the east
# end of the capture channel, held there through global placement. Spread
# freely, the DAC registers sat 300 um south of their pins beyond u_fb, and
# their clock wire round u_fb gave a clock-pin slew of 203 ps at the
# typical corner (run route-3).
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_registers {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^(dac|adc)_} [$bterm getName]] || [$bterm getNet] eq "NULL" } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isSequential] } {
      lappend pin_registers [list [[$bterm getBBox] yCenter] $inst]
    }
  }
}
set column_of_row [dict create]
foreach pair [lsort -integer -index 0 $pin_registers] {
  lassign $pair y inst
  set row [expr { ($y - [$core yMin]) / $row_height }]
  set column [expr { [dict exists $column_of_row $row] ? [dict get $column_of_row $row] : 0 }]
  dict set column_of_row $row [expr { $column + 1 }]
  set x [expr { [$core xMax] - [ord::microns_to_dbu 2.0] - ($column + 1) * ([[$inst getMaster] getWidth] + [ord::microns_to_dbu 2.0]) }]
  $inst setLocation $x [expr { [$core yMin] + $row * $row_height }]
  $inst setPlacementStatus FIRM
}
puts "east pin registers held at their pins: [llength $pin_registers]"

# global placement
# Timing-driven placement runs with the scan flops' test pins still open,
# because the chains are stitched by location once the flops have a position.
set place_density 0.55
global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

foreach pair $pin_registers {
  [lindex $pair 1] setPlacementStatus PLACED
}

source [file dirname [info script]]/stitch.tcl

# electrical repair
estimate_parasitics -placement
repair_design

# timing repair
# One setup pass ahead of legalisation, without the last-gasp moves, for the
# few paths that buffering alone leaves short.
repair_timing -setup -skip_last_gasp
global_connect
check_supplies

# legalisation
detailed_placement
optimize_mirroring
utl::teeStringBegin
check_placement -verbose
set messages [utl::teeStringEnd]
if { [regexp {DPL-00\d\d} $messages] } {
  utl::error FLW 40 "illegal placement"
}

write_stage 5_place

set stream [open $report_dir/place.txt w]
utl::teeStringBegin
report_design_area
puts $stream [utl::teeStringEnd]

# cell count
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}
puts $stream [format "standard cells: %d, %.0f um2" $cells $cell_area]

# routing estimate
set_global_routing_layer_adjustment Metal2-Metal5 0.3
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt
set routing [utl::teeStringEnd]
regexp -line {^Total\s.*$} $routing total
puts $stream "global route: $total"

# static ir drop
# The block's supply pins are its TopMetal1 straps, so the drop is taken from
# the straps down to the rails at the slow corner.
estimate_parasitics -global_routing
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file $report_dir/ir_$net.csv
  puts $stream [utl::teeStringEnd]
}
close $stream

# picture without the rails, so that the cells show
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $flow_dir/place.png
