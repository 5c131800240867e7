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

# port buffers
# Every port that switches meets a buffer of its own, beside its pin. With
# the port registers at their pins no repair buffers the short nets, and run
# route-4 left 146 ports on logic. Clock ports feed their trees' first
# buffers, and a net driven by a tie cell does not switch. The scan ports
# join their chains only at stitching, so they are buffered after it.
set port_buffer_cell sg13g2_buf_2
proc bare_ports {} {
  global block
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] == 0 } {
      continue
    }
    if { [regexp {^clk_(dac|adc|bb)$} [$bterm getName]] } {
      continue
    }
    set bare 0
    set tied 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [string match sg13g2_tie* [$master getName]] } {
        set tied 1
      }
      if { [$master getName] ne $::port_buffer_cell || [llength [$net getITerms]] > 1 } {
        set bare 1
      }
    }
    if { $bare && !$tied } {
      lappend ports $bterm
    }
  }
  return $ports
}

proc buffer_bare_ports { tag } {
  global block core port_buffer_cell
  set master [[ord::get_db] findMaster $port_buffer_cell]
  set count 0
  foreach bterm [bare_ports] {
    # The port keeps its net and its net's name, and the buffer takes every
    # instance pin over onto a new net, so that no inner net bears a port's
    # name in the netlist.
    set net [$bterm getNet]
    set name [string map {[ _ ] _} [$bterm getName]]
    set iterms [$net getITerms]
    set inst [odb::dbInst_create $block $master port_buf_$name]
    set inner [odb::dbNet_create $block port_buf_${name}_net]
    set box [$bterm getBBox]
    set x [expr { min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth]) }]
    set y [expr { min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight]) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if { [$bterm getIoType] eq "INPUT" } {
      # the pin drives the buffer, which drives the former loads
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $inner
    } else {
      [$inst findITerm A] connect $inner
      [$inst findITerm X] connect $net
    }
    # The net between pin and buffer is held untouched, so that no repair
    # takes the buffer out or puts another cell on the pin's side.
    $net setDoNotTouch 1
    incr count
  }
  set left [llength [bare_ports]]
  puts "port buffers $tag: $count added, $left ports left bare"
  if { $left > 0 } {
    utl::error FLW 41 "$left ports left without a buffer $tag"
  }
}
buffer_bare_ports "before placement"

# pockets without pins
# A gap between two stacked macros whose facing edges carry no pins is a
# pocket that no wire crosses: logic placed there reaches its SRAM and its
# neighbours only round a macro's end, which the placement estimate does not
# see. In run route-5 the worst setup path, in u_pd.tap[0], ran from the gain
# channel across u_pd.tap[0].u_tap.u_gain into the pocket above it and back
# (1.4 ns lost between the tree's estimate and the extraction), and the
# clk_adc FIFO spread into the same pockets. They are blocked for standard
# cells.
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend pin_y $y
    }
  }
  set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set below [llength [lmap y $pin_y { if { $y < $middle } { set y } else { continue } }]]
  set pins_side [expr { $below * 2 > [llength $pin_y] ? "bottom" : "top" }]
  lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pins_side]
}
set pockets 0
foreach lower $macros {
  lassign $lower lower_name lower_x1 lower_y1 lower_x2 lower_y2 lower_pins
  foreach upper $macros {
    lassign $upper upper_name upper_x1 upper_y1 upper_x2 upper_y2 upper_pins
    set x1 [expr { max($lower_x1, $upper_x1) }]
    set x2 [expr { min($lower_x2, $upper_x2) }]
    if { $upper_name eq $lower_name || $x2 <= $x1 || $upper_y1 <= $lower_y2 } {
      continue
    }
    # the nearest macro above, with nothing between them
    set between 0
    foreach other $macros {
      lassign $other other_name other_x1 other_y1 other_x2 other_y2
      if { $other_name ni [list $lower_name $upper_name] && $other_x2 > $x1 && $other_x1 < $x2 \
        && $other_y1 >= $lower_y2 && $other_y2 <= $upper_y1 } {
        set between 1
      }
    }
    if { $between || $lower_pins eq "top" || $upper_pins eq "bottom" } {
      continue
    }
    odb::dbBlockage_create $block $x1 $lower_y2 $x2 $upper_y1
    incr pockets
    puts [format "pocket without pins between %s and %s blocked: %.1f to %.1f um across, %.1f to %.1f um up" \
      $lower_name $upper_name [ord::dbu_to_microns $x1] [ord::dbu_to_microns $x2] \
      [ord::dbu_to_microns $lower_y2] [ord::dbu_to_microns $upper_y1]]
  }
}
puts "pockets without pins blocked: $pockets"

# global placement
# Timing-driven placement runs with the scan flops' test pins still open,
# because the chains are stitched by location once the flops have a position.
set place_density 0.55

# ADC FIFO anchor
# u_adc_port's FIFO (the write pointer and the eight entries, 195 registers)
# is tied to its pins only through the held ADC input registers, one net a
# bit. Placed freely, whole bit columns of it (eight entries and their read
# multiplexer) were pushed south over the feedback macro into the gain
# channel, 650 to 800 um from the ADC pins, and the clk_adc tree reached them
# late (runs tx-route-1 and pd3-route-2: clk_adc skew 0.681 and 0.617 ns).
# The same registers started in the capture channel but not held still went
# there at inbound_tx_pd3 (run place-5). They are therefore held in the
# capture channel below the mid-point, in front of the ADC pins, through
# global placement, and freed before scan stitching, so that legalisation
# and the later stages treat them as any other cell. Held in the narrower
# channel of release 1.2's floorplan, they overflowed global routing (run
# place-4); the floorplan now sizes the channel for the ports' logic.
set fb_box [[$block findInst u_capture.u_fb.u_macro] getBBox]
set anchor_x1 [expr { [$fb_box xMin] + [ord::microns_to_dbu $macro_halo] }]
set anchor_x2 [expr { [$core xMax] - [ord::microns_to_dbu 20.0] }]
set anchor_y1 [expr { [$fb_box yMax] + [ord::microns_to_dbu $macro_halo] }]
set anchor_y2 [expr { ([$core yMin] + [$core yMax]) / 2 }]
set anchors {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] && [regexp {^u_adc_port\.(entry|wr_ptr)} [string map {\\ ""} [$inst getName]]] } {
    lappend anchors $inst
  }
}
set anchor_rows [expr { max(1, ($anchor_y2 - $anchor_y1) / $row_height) }]
set anchor_columns [expr { int(ceil(double([llength $anchors]) / $anchor_rows)) }]
set index 0
foreach inst $anchors {
  set x [expr { $anchor_x1 + ($index / $anchor_rows) * ($anchor_x2 - $anchor_x1) / max(1, $anchor_columns) }]
  set y [expr { $anchor_y1 + ($index % $anchor_rows) * $row_height }]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "ADC FIFO anchor: %d registers over %.1f to %.1f um across, %.1f to %.1f um up" [llength $anchors] \
  [ord::dbu_to_microns $anchor_x1] [ord::dbu_to_microns $anchor_x2] [ord::dbu_to_microns $anchor_y1] [ord::dbu_to_microns $anchor_y2]]
if { [llength $anchors] < 195 } {
  utl::error FLW 41 "ADC FIFO anchor: [llength $anchors] registers found, expected at least 195"
}

# magnitude anchor
# u_pd's magnitude registers (mag_max and mag_half, 31 flops) take the
# interpolator's output from the interpolator channel, north of u_taps1, and
# give the gain index to tap 0's SRAM in the gain rows, far to the south.
# The straight line between the two crosses u_taps1, whose east end is flush
# with the core's edge, so every wire between them runs round its west end.
# Placed freely at inbound_tx_pd3 (run relayout-4-pd3), the registers and
# their comparison cone were split across u_taps1, 130 to 220 um east of its
# west end, y 1402 to 1512 um and 1742 to 1833 um: the estimate took the
# straight way over the macro, and the extraction read the path from
# u_interp.x_i to mag_max at -2.525 ns, with a nand4_1 and a repair buffer
# each driving 0.18 to 0.2 pF round it. They are therefore held in one block
# beside u_taps1's west end through global placement, where both legs of
# the path have a free L-shaped way, and freed with the FIFO's registers.
set taps1_box [[$block findInst u_interp.u_taps1.u_macro] getBBox]
set magnitude {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] && [regexp {^u_pd\.mag_(max|half)\[} [string map {\\ ""} [$inst getName]]] } {
    lappend magnitude $inst
  }
}
if { [llength $magnitude] != 31 } {
  utl::error FLW 42 "magnitude anchor: [llength $magnitude] registers found, expected 31"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set flop_width [[[lindex $magnitude 0] getMaster] getWidth]
set magnitude_rows 16
set magnitude_x2 [expr { [$taps1_box xMin] - [ord::microns_to_dbu [expr { $macro_halo + 10.0 }]] }]
set magnitude_y1 [expr { ([$taps1_box yMin] + [$taps1_box yMax]) / 2 - $magnitude_rows / 2 * $row_height }]
set magnitude_y1 [expr { [$core yMin] + (($magnitude_y1 - [$core yMin]) / $row_height) * $row_height }]
set index 0
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $magnitude] {
  set column [expr { $index / $magnitude_rows + 1 }]
  set x [expr { $magnitude_x2 - $column * ($flop_width + 2 * $site_width) }]
  set x [expr { [$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width }]
  $inst setLocation $x [expr { $magnitude_y1 + ($index % $magnitude_rows) * $row_height }]
  $inst setPlacementStatus FIRM
  lappend anchors $inst
  incr index
}
puts [format "magnitude anchor: %d registers west of u_taps1, east edge at %.1f um, from %.1f um up" \
  [llength $magnitude] [ord::dbu_to_microns $magnitude_x2] [ord::dbu_to_microns $magnitude_y1]]

global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1
foreach inst $anchors {
  $inst setPlacementStatus PLACED
}

foreach pair $pin_registers {
  [lindex $pair 1] setPlacementStatus PLACED
}

source [file dirname [info script]]/stitch.tcl
buffer_bare_ports "after stitching"

# electrical repair
estimate_parasitics -placement
repair_electrical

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
