source [file dirname [info script]]/../flow/common.tcl

read_db $::env(CHECK_DB)
if { [info exists ::env(CHECK_EDIT)] } {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc result { ok text } {
  global failures
  if { $ok } {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um { value } {
  return [ord::dbu_to_microns $value]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [ord::microns_to_dbu $macro_halo]
set channel [ord::microns_to_dbu $min_channel]

# outline
set ratio [expr { double([$core dy]) / [$core dx] }]
result [expr { abs($ratio - $aspect_ratio) < 0.01 }] [format "core height over width %.3f, target %.2f" $ratio $aspect_ratio]

# utilization
# The floorplan starts at the target unless the macro row width binds, and
# placement repair, the tree and the routed repair add up to twelve points.
# Fill cells are not counted, so the figure holds for the final database too.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_SPACER" } {
    continue
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    lappend macros $inst
  }
}
set utilization [expr { $cell_area / ([$core dx] * double([$core dy])) }]
result [expr { $utilization >= $target_utilization - 0.05 && $utilization <= $target_utilization + 0.12 }] \
  [format "utilization %.1f%%, allowed %.0f%% to %.0f%%" [expr { 100 * $utilization }] \
    [expr { 100 * ($target_utilization - 0.05) }] [expr { 100 * ($target_utilization + 0.12) }]]

# macro roles, as the floorplan finds them
proc role_of { inst } {
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  if { [string match *256x32* $master] && [regexp {^u_framer\.u_buf\.} $name] } {
    return framer
  }
  if { [string match *512x64* $master] && [regexp {^u_interp\.u_taps([01])\.} $name -> index] } {
    return taps$index
  }
  if { [string match *512x32* $master] && [regexp {^u_capture\.u_(ref|fb)\.} $name -> kind] } {
    return capture_$kind
  }
  if { [string match *512x32* $master] && [regexp {^u_pd\.tap\[(\d+)\]\..*u_gain\.} $name -> tap] } {
    return gain$tap
  }
  return ""
}

set gains {}
foreach inst $macros {
  set role [role_of $inst]
  result [expr { $role ne "" }] "macro [$inst getName] has a band"
  set macro($role) $inst
  if { [string match gain* $role] } {
    lappend gains $role
  }
}
foreach role {framer taps0 taps1 capture_ref capture_fb} {
  result [info exists macro($role)] "macro $role present"
}

# the gain macros that the level names: one for each of its PD_TAPS taps
# (PD_TAPS from the make target, 2 for inbound_tx), and none beyond
set level_taps [expr { [info exists ::env(PD_TAPS)] ? $::env(PD_TAPS) : 2 }]
for { set m 0 } { $m < 4 } { incr m } {
  if { $m < $level_taps } {
    result [info exists macro(gain$m)] "gain macro of tap $m present (PD_TAPS $level_taps)"
  } else {
    result [expr { ![info exists macro(gain$m)] }] "no gain macro for tap $m (PD_TAPS $level_taps)"
  }
}
if { $failures > 0 } {
  puts "floorplan check: $failures failure(s)"
  exit 1
}

# grid and edges of every macro
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set grid [$tech getManufacturingGrid]
  result [expr { [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 }] "$name on the manufacturing grid"
  result [expr { ([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0 }] \
    "$name on the site and row grid"
  result [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }] "$name inside the core"
  result [expr { [$inst getPlacementStatus] in {FIRM LOCKED COVER} }] "$name fixed"
  set apart 1
  foreach other $macros {
    set obox [$other getBBox]
    if { $other ne $inst && [$obox xMax] > [$box xMin] - 2 * $halo && [$obox xMin] < [$box xMax] + 2 * $halo \
      && [$obox yMax] > [$box yMin] - 2 * $halo && [$obox yMin] < [$box yMax] + 2 * $halo } {
      set apart 0
    }
  }
  result $apart "$name two keep-outs clear of every other macro"
}

proc flush { inst side } {
  global core row_height site_width
  set box [$inst getBBox]
  switch $side {
    north { return [expr { [$core yMax] - [$box yMax] < $row_height }] }
    south { return [expr { [$box yMin] - [$core yMin] < $row_height }] }
    east { return [expr { [$core xMax] - [$box xMax] < $site_width }] }
    west { return [expr { [$box xMin] - [$core xMin] < $site_width }] }
  }
}

proc orient { role } {
  global macro
  return [$macro($role) getOrient]
}

# north band
result [expr { [orient taps0] eq "R0" && [flush $macro(taps0) north] && [flush $macro(taps0) east] }] \
  "taps0 R0 at the north-east corner"
result [expr { [orient taps1] eq "MX" && [flush $macro(taps1) east] }] "taps1 MX on the east edge"
set gap [expr { [[$macro(taps0) getBBox] yMin] - [[$macro(taps1) getBBox] yMax] }]
result [expr { $gap >= $channel }] [format "interpolator channel %.1f um" [um $gap]]
result [expr { [orient framer] eq "R0" && [flush $macro(framer) north] && [flush $macro(framer) west] }] \
  "framer R0 at the north-west corner"

# centre band
set ref [$macro(capture_ref) getBBox]
set fb [$macro(capture_fb) getBBox]
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
result [expr { [orient capture_ref] eq "R0" && [orient capture_fb] eq "MX" }] "capture pair R0 above MX"
result [expr { [flush $macro(capture_ref) east] && [flush $macro(capture_fb) east] }] "capture pair on the east edge"
result [expr { [$fb yMax] < $middle && [$ref yMin] > $middle && [$ref yMin] - [$fb yMax] >= $channel }] \
  [format "capture channel %.1f um around the east mid-point" [um [expr { [$ref yMin] - [$fb yMax] }]]]

# south-east band
set taps [llength $gains]
set lower_y {}
set upper_y {}
foreach role $gains {
  set box [$macro($role) getBBox]
  result [expr { [$box yMin] + [$box yMax] < [$core yMin] + [$core yMax] }] "$role in the south half"
  if { [flush $macro($role) south] } {
    result [expr { [orient $role] eq "MX" }] "$role MX in the south-edge row"
    lappend lower_y [$box yMax]
    lappend lower_east [$box xMax]
  } else {
    result [expr { [orient $role] eq "R0" }] "$role R0 in the upper row"
    lappend upper_y [$box yMin]
    lappend upper_east [$box xMax]
    set gain_height_dbu [$box getDY]
  }
}
foreach row {lower_east upper_east} {
  if { [info exists $row] } {
    result [expr { [$core xMax] - [tcl::mathfunc::max {*}[set $row]] < $site_width }] "$row gain row reaches the east edge"
  }
}
result [expr { [llength $lower_y] == $taps - $taps / 2 && [llength $upper_y] == $taps / 2 }] \
  "gain rows hold [llength $lower_y] and [llength $upper_y] macros"
if { [llength $lower_y] > 0 && [llength $upper_y] > 0 } {
  set gap [expr { [tcl::mathfunc::min {*}$upper_y] - [tcl::mathfunc::max {*}$lower_y] }]
  result [expr { $gap >= $channel }] [format "gain channel %.1f um" [um $gap]]
}

# bands on the east edge
# Pins face down in R0 and up in MX. Edges that face each other without a pin
# stand at least their two keep-outs apart, others one channel.
proc band_gap { lower_orient upper_orient } {
  global channel halo
  if { $lower_orient eq "R0" && $upper_orient eq "MX" } {
    return [expr { 2 * $halo }]
  }
  return $channel
}
set upper_gain_orient [expr { [llength $upper_y] > 0 ? "R0" : "MX" }]
set gap [expr { [$fb yMin] - [tcl::mathfunc::max {*}$upper_y] - $gain_height_dbu }]
set needed [band_gap $upper_gain_orient [orient capture_fb]]
result [expr { $gap >= $needed }] [format "gain band %.1f um below the capture pair, at least %.1f um" [um $gap] [um $needed]]
set gap [expr { [[$macro(taps1) getBBox] yMin] - [$ref yMax] }]
set needed [band_gap [orient capture_ref] [orient taps1]]
result [expr { $gap >= $needed }] [format "interpolator pair %.1f um above the capture pair, at least %.1f um" [um $gap] [um $needed]]

# pin edges
# The pins are on the bottom edge in R0 and on the top edge in MX. The strip
# of one channel width in front of them must hold no other macro.
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if { [$inst getOrient] eq "R0" } {
    set y0 [expr { [$box yMin] - $channel }]
    set y1 [$box yMin]
  } else {
    set y0 [$box yMax]
    set y1 [expr { [$box yMax] + $channel }]
  }
  set clear 1
  foreach other $macros {
    set obox [$other getBBox]
    if { $other ne $inst && [$obox xMax] > $x0 && [$obox xMin] < $x1 && [$obox yMax] > $y0 && [$obox yMin] < $y1 } {
      set clear 0
    }
  }
  result $clear "[$inst getName] pins face logic"
}

# keep-outs
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach macro_inst $macros {
    set zone [$macro_inst getBBox]
    if { [$box xMax] > [$zone xMin] - $halo && [$box xMin] < [$zone xMax] + $halo \
      && [$box yMax] > [$zone yMin] - $halo && [$box yMin] < [$zone yMax] + $halo } {
      incr intruders
    }
  }
}
result [expr { $intruders == 0 }] "$intruders cells inside the $macro_halo um macro keep-outs"

# pin sides
proc side_of { bterm } {
  global die
  set box [$bterm getBBox]
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box yMax] >= [$die yMax] } { return north }
  return inside
}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [regexp {^(bb_|reg_|clk_bb$|rst_bb_n$)} $name] } {
    set want west
  } elseif { [regexp {^(dac_|adc_|time_sync$|clk_dac$|clk_adc$|rst_dac_n$|rst_adc_n$)} $name] } {
    set want east
  } elseif { [regexp {^(test_mode$|scan_)} $name] } {
    set want south
  } else {
    set want unknown
  }
  set side [side_of $bterm]
  set layer ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
    }
  }
  if { $side ne $want || $want eq "unknown" || $layer ne $pin_layer($want) } {
    lappend wrong "$name ($side, $layer)"
  }
}
result [expr { [llength $wrong] == 0 }] "pins on their edges and layers [lrange $wrong 0 5]"

foreach {name side} {clk_bb west clk_dac east clk_adc east} {
  set box [[$block findBTerm $name] getBBox]
  set offset [expr { abs(([$box yMin] + [$box yMax]) / 2 - $middle) }]
  result [expr { [side_of [$block findBTerm $name]] eq $side && $offset < [ord::microns_to_dbu 10] }] \
    [format "%s at the %s mid-edge, %.1f um off" $name $side [um $offset]]
}

# scan
set scan 0
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $name] } {
    incr scan
  } elseif { [regexp {^sg13g2_df} $name] } {
    incr plain
  }
}
result [expr { $scan > 0 && $plain == 0 }] "$scan scan flops, $plain flops without scan"

# routing layers
set lowest [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
result [expr { $lowest >= [[$tech findLayer Metal1] getRoutingLevel] \
  && $highest == [[$tech findLayer Metal5] getRoutingLevel] }] "signal layers [join $signal_layers -] within Metal1-Metal5"
set stray {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  # the layer of each path, segment and via end, as the wire encodes them
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [$decoder next] != $::odb::dbWireDecoder_END_DECODE } {
    set layer [$decoder getLayer]
    if { $layer ne "NULL" && [$layer getRoutingLevel] > $highest } {
      lappend stray [$net getName]
      break
    }
  }
}
result [expr { [llength $stray] == 0 }] "no signal wire above [lindex $signal_layers 1]"

# power grid layers
set layers {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
}
set grid_ok [expr { [dict size $layers] > 0 }]
foreach layer [dict keys $layers] {
  if { $layer ni $grid_layers } {
    set grid_ok 0
  }
}
foreach layer $grid_layers {
  if { ![dict exists $layers $layer] } {
    set grid_ok 0
  }
}
result $grid_ok "grid shapes on [dict keys $layers], expected $grid_layers"
set pins_ok 1
foreach net {VDD VSS} {
  set bterms [[$block findNet $net] getBTerms]
  if { [llength $bterms] == 0 } {
    set pins_ok 0
  }
  foreach bterm $bterms {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] ne "TopMetal1" } {
          set pins_ok 0
        }
      }
    }
  }
}
result $pins_ok "supply pins on TopMetal1"

if { $failures > 0 } {
  puts "floorplan check: $failures failure(s)"
  exit 1
}
puts "floorplan check: all passed"
