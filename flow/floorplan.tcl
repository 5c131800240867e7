source [file dirname [info script]]/common.tcl

read_physical_libraries
read_libraries
read_verilog $flow_dir/1_synth.v
link_design inbound_tx
read_constraints

set block [ord::get_db_block]
set stream [open $report_dir/floorplan.txt w]

proc note { text } {
  global stream
  puts $text
  puts $stream $text
}

proc microns { value } {
  return [ord::dbu_to_microns $value]
}

proc count_cells {} {
  set cells 0
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    incr cells
    if { [string match sg13g2_buf_* [$master getName]] } {
      incr buffers
    }
  }
  return [list $cells $buffers]
}

# abc buffers
lassign [count_cells] cells buffers
note "cells from synthesis: $cells, of which buffers: $buffers"

repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers
lassign [count_cells] cells buffers
note "cells without abc buffers: $cells, of which buffers: $buffers"

# supply connections, kept in the database for every later stage
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

# area with scan
# Every flop is replaced by its scan twin before placement, so its area counts
# at the scan cell's size.
set db [ord::get_db]
set cell_area 0.0
set scan_extra 0.0
set macro_area 0.0
set flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^sg13g2_dfrbpq?_(\d)$} [$master getName] -> drive] } {
    incr flops
    set twin [$db findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
    set twin_area [expr { [microns [$twin getWidth]] * [microns [$twin getHeight]] }]
    set scan_extra [expr { $scan_extra + $twin_area - $area }]
  }
}
set scan_area [expr { $cell_area + $scan_extra }]
note [format "standard cells %.0f um2, flops %d, with scan %.0f um2, macros %d of %.0f um2" \
  $cell_area $flops $scan_area [llength $macros] $macro_area]

# macro roles
# Macros are found by master and instance path, whatever escapes synthesis
# left in the names.
proc macro_role { inst } {
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  if { [regexp {RM_IHPSG13_1P_256x32} $master] && [regexp {^u_framer\.u_buf\.} $name] } {
    return framer
  }
  if { [regexp {RM_IHPSG13_1P_512x64} $master] && [regexp {^u_interp\.u_taps([01])\.} $name -> index] } {
    return taps$index
  }
  if { [regexp {RM_IHPSG13_1P_512x32} $master] && [regexp {^u_capture\.u_(ref|fb)\.} $name -> kind] } {
    return capture_$kind
  }
  if { [regexp {RM_IHPSG13_1P_512x32} $master] && [regexp {^u_pd\.tap\[(\d+)\]\..*u_gain\.} $name -> tap] } {
    return gain$tap
  }
  return ""
}

set gains {}
foreach inst $macros {
  set role [macro_role $inst]
  if { $role eq "" } {
    utl::error FLW 10 "macro [$inst getName] fits no band of the floorplan"
  }
  set macro($role) $inst
  if { [string match gain* $role] } {
    lappend gains $role
  }
}
foreach role {framer taps0 taps1 capture_ref capture_fb} {
  if { ![info exists macro($role)] } {
    utl::error FLW 11 "no macro found for $role"
  }
}
set gains [lsort -dictionary $gains]
set taps [llength $gains]
if { $taps < 2 || $taps > 4 } {
  utl::error FLW 12 "$taps gain macros, expected 2 to 4"
}

proc width_of { role } {
  global macro
  return [microns [[$macro($role) getMaster] getWidth]]
}
proc height_of { role } {
  global macro
  return [microns [[$macro($role) getMaster] getHeight]]
}

# logic area of a unit
# Gate names do not survive flat synthesis, so a unit's logic is scaled from
# its own flops by the design's ratio of all cells to flops.
set flop_share [expr { $scan_area / max($flops, 1) }]
proc unit_area { pattern } {
  global block flop_share
  set count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if { [regexp {^sg13g2_dfrbpq?_} [[$inst getMaster] getName]] && [regexp $pattern $name] } {
      incr count
    }
  }
  return [expr { $count * $flop_share }]
}

# channel widths
# A channel carries its unit's logic across the band, so its width is that
# logic spread over the core width that utilization alone would give.
set core_util_area [expr { ($scan_area + $macro_area) / $target_utilization }]
set width_util [expr { sqrt($core_util_area / $aspect_ratio) }]
proc channel_for { area } {
  global min_channel width_util channel_density macro_halo
  return [expr { max($min_channel, $area / ($width_util * $channel_density) + 2 * $macro_halo) }]
}

set interp_area [unit_area {^u_interp\.}]
set interp_channel [channel_for $interp_area]
note [format "interpolator channel: %.0f um2 of logic, channel %.1f um" $interp_area $interp_channel]

# dac, adc and clock pins enter between the capture macros, two tracks apart
set east_pins [llength [get_ports {dac_* adc_* time_sync clk_dac clk_adc rst_dac_n rst_adc_n}]]
set pin_span [expr { $east_pins * 2 * $track_pitch_y }]
set capture_area [unit_area {^u_(capture|dac_port|adc_port)\.}]
set capture_lower [expr { max([channel_for $capture_area], $pin_span + 2 * $macro_halo) / 2 }]
note [format "capture channel: %d east pins over %.1f um, %.0f um2 of logic, %.1f um each side of the mid-point" \
  $east_pins $pin_span $capture_area $capture_lower]

# The ADC and DAC ports' registers (the ADC FIFO's 195 among them) and their
# logic stand at the channel's east end between the two capture macros, which
# are open only to the west. Sized over the whole core width, the channel left
# them no room there, and placement pushed the ADC FIFO south over the
# feedback macro into the gain channel, 650 to 800 um from its pins (runs
# tx-route-1 and pd3-route-2). The channel therefore also holds the ports'
# logic over the macros' own width, and grows north of the mid-point, where
# the east column has room to spare.
set port_area [unit_area {^u_(adc_port|dac_port)\.}]
set port_channel [expr { $port_area / ([width_of capture_ref] * $channel_density) + 2 * $macro_halo }]
set capture_channel [expr { max(2 * $capture_lower, $port_channel) }]
note [format "capture channel: ports' %.0f um2 of logic over the capture macros' %.1f um, channel %.1f um, %.1f um above the mid-point" \
  $port_area [width_of capture_ref] $capture_channel [expr { $capture_channel - $capture_lower }]]

set upper_gains [lrange $gains 0 [expr { $taps / 2 - 1 }]]
set lower_gains [lrange $gains [expr { $taps / 2 }] end]
set gain_width [width_of [lindex $gains 0]]
set gain_height [height_of [lindex $gains 0]]
set gain_row [expr { [llength $lower_gains] * $gain_width + ([llength $lower_gains] - 1) * 2 * $macro_halo }]
set tap_area [unit_area {^u_pd\.tap\[}]
set gain_channel [channel_for $tap_area]
note [format "gain channel: %.0f um2 of tap logic, channel %.1f um" $tap_area $gain_channel]

# core size

# The widest row is the framer macro beside the interpolator pair, kept two
# halos apart. The interpolator channel leaves west below the framer macro.
set north_row [expr { [width_of framer] + 2 * $macro_halo + [width_of taps0] }]
set south_row $gain_row
set width_rows [expr { max($north_row, $south_row) }]

# gaps without pins
# The kit's SRAMs carry their signal pins along one long edge, which faces
# down in R0 and up in MX. Two gaps of the east column, between the upper gain
# row and u_capture.u_fb and between u_capture.u_ref and u_interp.u_taps1,
# then have no pin on either facing edge. No wire crosses such a gap and
# placement blocks it, so the macros stand at their keep-outs there and the
# height goes to the channels: in run tx-route-2 the gap above u_ref was 165
# um of blocked core while the interpolator's adder stages, short of room in
# their 130 um channel, were placed south of u_taps1 and ran round its west
# end.
proc pins_on_bottom { role orient } {
  global macro
  set master [$macro($role) getMaster]
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box yMin] + [$box yMax] < [$master getHeight] } {
          incr low
        } else {
          incr high
        }
      }
    }
  }
  set bottom [expr { $low > $high }]
  if { $orient eq "MX" } {
    set bottom [expr { !$bottom }]
  }
  return $bottom
}
proc facing_gap { lower lower_orient upper upper_orient } {
  global min_channel macro_halo
  if { [pins_on_bottom $lower $lower_orient] && ![pins_on_bottom $upper $upper_orient] } {
    return [expr { 2 * $macro_halo }]
  }
  return $min_channel
}
set gain_gap [facing_gap [lindex $upper_gains 0] R0 capture_fb MX]
set interp_gap [facing_gap capture_ref R0 taps1 MX]
note [format "gaps without pins: %.1f um above the gain rows, %.1f um above the capture pair" $gain_gap $interp_gap]

# east column from the south edge: gain rows, gap, capture pair, gap,
# interpolator pair
set east_stack [expr { 2 * $gain_height + $gain_channel + $gain_gap \
  + [height_of capture_fb] + $capture_channel + [height_of capture_ref] + $interp_gap \
  + [height_of taps1] + $interp_channel + [height_of taps0] }]
set width_stack [expr { $east_stack / $aspect_ratio }]

note [format "core width from %.0f%% utilization: %.1f um" [expr { 100 * $target_utilization }] $width_util]
note [format "core width from the widest macro row: %.1f um" $width_rows]
note [format "core width from the east macro column of %.1f um: %.1f um" $east_stack $width_stack]
set width [expr { max($width_util, $width_rows, $width_stack) }]
if { $width == $width_util } {
  note "binding: utilization"
} elseif { $width == $width_rows } {
  note "binding: macro row width"
} else {
  note "binding: east macro column height"
}

set site [[lindex [$db getLibs] 0] findSite CoreSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_width [expr { ceil($width / $site_width) * $site_width }]
set core_height [expr { ceil($aspect_ratio * $width / $row_height) * $row_height }]
set margin_x [expr { ceil($core_margin / $site_width) * $site_width }]
set margin_y [expr { ceil($core_margin / $row_height) * $row_height }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
set core [$block getCoreArea]
set left [microns [$core xMin]]
set bottom [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
note [format "die %.2f x %.2f um, core %.2f x %.2f um, starting utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr { 100 * ($scan_area + $macro_area) / ($core_width * $core_height) }]]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macro placement
# Positions are in core coordinates, snapped down to the site and row grid,
# so a macro flush with the north or east edge may stand off it by less than
# one row or one site.
proc place { role x y orient } {
  global macro left bottom site_width row_height
  set x [expr { floor($x / $site_width + 1e-6) * $site_width }]
  set y [expr { floor($y / $row_height + 1e-6) * $row_height }]
  place_macro -macro_name [$macro($role) getName] -location [list [expr { $left + $x }] [expr { $bottom + $y }]] \
    -orientation $orient -exact
  $macro($role) setPlacementStatus FIRM
  note [format "%-12s %-34s %-3s at %8.2f %8.2f" $role [$macro($role) getName] $orient \
    [expr { $left + $x }] [expr { $bottom + $y }]]
}

proc top_of { role } {
  global macro bottom
  return [expr { [microns [[$macro($role) getBBox] yMax]] - $bottom }]
}
proc bottom_of { role } {
  global macro bottom
  return [expr { [microns [[$macro($role) getBBox] yMin]] - $bottom }]
}

# centre band, around the east pin channel
# The column's spare height goes to the interpolator channel, up to
# interp_spare_max beyond its logic's channel; the rest raises the capture
# pair's upper macro, and u_taps1 with it, so that the capture channel grows
# north of the mid-point. u_adapt reads both capture macros. With 215 um
# spare in the interpolator channel (inbound_tx_pd3, run pd3-route-4), 198 of
# u_adapt's registers were placed in it east of u_taps1's west end, against
# 55 at 143.6 um spare (inbound_tx, run tx-route-3), and its cones crossed
# the macro.
set interp_spare_max 150.0
set middle [expr { $core_height / 2 }]
if { $interp_gap < $min_channel } {
  set interp_open [expr { $core_height - [height_of taps0] - [height_of taps1] - $interp_gap \
    - ($middle - $capture_lower + $capture_channel + [height_of capture_ref]) }]
  set capture_raise [expr { max(0.0, $interp_open - $interp_channel - $interp_spare_max) }]
  if { $capture_raise > 0 } {
    note [format "capture channel raised %.1f um north of the mid-point: the interpolator channel's spare %.1f um is over %.1f um" \
      $capture_raise [expr { $interp_open - $interp_channel }] $interp_spare_max]
    set capture_channel [expr { $capture_channel + $capture_raise }]
  }
}
place capture_ref [expr { $core_width - [width_of capture_ref] }] [expr { $middle - $capture_lower + $capture_channel }] R0
place capture_fb [expr { $core_width - [width_of capture_fb] }] \
  [expr { $middle - $capture_lower - [height_of capture_fb] }] MX

# north band
# With no pin between them, u_taps1 stands one gap above u_capture.u_ref and
# the interpolator channel takes the rest of the column.
place taps0 [expr { $core_width - [width_of taps0] }] [expr { $core_height - [height_of taps0] }] R0
if { $interp_gap < $min_channel } {
  set taps1_y [expr { ceil(([top_of capture_ref] + $interp_gap) / $row_height - 1e-6) * $row_height }]
} else {
  set taps1_y [expr { $core_height - [height_of taps0] - $interp_channel - [height_of taps1] }]
}
place taps1 [expr { $core_width - [width_of taps1] }] $taps1_y MX
place framer 0 [expr { $core_height - [height_of framer] }] R0
set interp_room [expr { [bottom_of taps0] - [top_of taps1] }]
note [format "interpolator channel %.1f um, %.1f um for its logic" $interp_room $interp_channel]
if { $interp_room < $interp_channel || [bottom_of taps1] - [top_of capture_ref] < $interp_gap } {
  utl::error FLW 14 "no room for the interpolator channel above the capture pair"
}

# The capture pair stays on the east mid-point, so the tap channel takes the
# room below it down to the gain rows: a gap without pins at the keep-outs,
# else one channel. Tap logic beyond the channel spreads west of the lower
# gain row.
set gain_room [expr { [bottom_of capture_fb] - $gain_gap - 2 * $gain_height }]
if { $gain_gap < $min_channel } {
  note [format "gain channel %.1f um, %.1f um for its logic" $gain_room $gain_channel]
  set gain_channel $gain_room
} elseif { $gain_channel > $gain_room } {
  note [format "gain channel cut from %.1f to %.1f um to keep %.0f um below the capture pair" \
    $gain_channel $gain_room $min_channel]
  set gain_channel $gain_room
}
if { $gain_channel < $min_channel } {
  utl::error FLW 13 "no room for the gain channel below the capture pair"
}

# south-east band, both rows facing the tap channel
set x [expr { $core_width - $gain_width }]
foreach role $lower_gains {
  place $role $x 0 MX
  set x [expr { $x - $gain_width - 2 * $macro_halo }]
}
set x [expr { $core_width - $gain_width }]
foreach role $upper_gains {
  place $role $x [expr { $gain_height + $gain_channel }] R0
  set x [expr { $x - $gain_width - 2 * $macro_halo }]
}

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst $macros {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  odb::dbBlockage_create $block [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
    [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]
}

# pins
set die_middle_y [expr { $die_height / 2 }]
set pin_depth 1.0
# A pin's location is its centre, which stands half its depth inside the
# edge so that the shape stays within the die.
place_pin -pin_name clk_bb -layer $pin_layer(west) -location [list [expr { $pin_depth / 2 }] $die_middle_y] \
  -pin_size [list $pin_depth 0.3]
place_pin -pin_name clk_dac -layer $pin_layer(east) \
  -location [list [expr { $die_width - $pin_depth / 2 }] [expr { $die_middle_y + 1.26 }]] -pin_size [list $pin_depth 0.3]
place_pin -pin_name clk_adc -layer $pin_layer(east) \
  -location [list [expr { $die_width - $pin_depth / 2 }] [expr { $die_middle_y - 1.26 }]] -pin_size [list $pin_depth 0.3]

# bb_rx above the west clock, reg_port below it
set span 250.0
set_io_pin_constraint -pin_names [concat [get_ports {bb_*}] [get_ports rst_bb_n]] \
  -region left:[expr { $die_middle_y + 5 }]-[expr { $die_middle_y + $span }]
set_io_pin_constraint -pin_names [get_ports {reg_*}] \
  -region left:[expr { $die_middle_y - $span }]-[expr { $die_middle_y - 5 }]

# dac above the east clocks, adc below them, both inside the capture channel
set channel_half [expr { $capture_lower - $macro_halo }]
set_io_pin_constraint -pin_names [concat [get_ports {dac_*}] [get_ports {time_sync rst_dac_n}]] \
  -region right:[expr { $die_middle_y + 4 }]-[expr { $die_middle_y + $channel_half }]
set_io_pin_constraint -pin_names [concat [get_ports {adc_*}] [get_ports rst_adc_n]] \
  -region right:[expr { $die_middle_y - $channel_half }]-[expr { $die_middle_y - 4 }]

# scan pins west of the gain macros
set south_end [expr { $left + $core_width - [llength $lower_gains] * ($gain_width + 2 * $macro_halo) - $min_channel }]
set_io_pin_constraint -pin_names [get_ports {test_mode scan_en scan_in* scan_out*}] \
  -region bottom:[expr { $south_end - 300 }]-$south_end

place_pins -hor_layers $pin_layer(east) -ver_layers $pin_layer(south) -min_distance 2 -min_distance_in_tracks

close $stream
write_stage 2_floorplan
