# Registers of each unit by band around u_interp.u_taps1, read from a placed
# or later database (BANDS_DB): north of the macro's top edge (N), beside it
# (M) or south of its bottom edge (S), each east (e) or west (w) of its west
# end. Used to judge where a floorplan draws a unit across the macro. Fails
# when the macro or every register is missing, or a register is unplaced.
read_db $::env(BANDS_DB)
set block [ord::get_db_block]
proc um { value } {
  return [ord::dbu_to_microns $value]
}
set taps1 [$block findInst u_interp.u_taps1.u_macro]
if { $taps1 eq "NULL" } {
  puts "UNIT BANDS FAIL: no u_interp.u_taps1.u_macro"
  exit 1
}
set box [$taps1 getBBox]
set y_low [um [$box yMin]]
set y_high [um [$box yMax]]
set x_west [um [$box xMin]]
puts [format "u_taps1 west end at x %.1f um, y %.1f to %.1f um" $x_west $y_low $y_high]
set units {}
set registers 0
set unplaced 0
foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_s?dfrbpq?_} [[$inst getMaster] getName]] } {
    continue
  }
  incr registers
  if { ![$inst isPlaced] } {
    incr unplaced
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if { [regexp {^(u_capture\.u_(ref|fb)|u_interp\.u_taps[01]|u_pd\.tap\[\d+\]|u_[a-z_]+)} $name unit] } {
  } else {
    set unit top
  }
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  set band [expr { $y > $y_high ? "N" : ($y >= $y_low ? "M" : "S") }][expr { $x >= $x_west ? "e" : "w" }]
  incr count($unit,$band)
  lappend units $unit
}
if { $registers == 0 || $unplaced > 0 } {
  puts "UNIT BANDS FAIL: $registers registers, $unplaced of them unplaced"
  exit 1
}
puts [format "%-26s %6s %6s %6s %6s %6s %6s" unit Ne Nw Me Mw Se Sw]
foreach unit [lsort -unique $units] {
  set line [format "%-26s" $unit]
  foreach band {Ne Nw Me Mw Se Sw} {
    append line [format " %6d" [expr { [info exists count($unit,$band)] ? $count($unit,$band) : 0 }]]
  }
  puts $line
}
puts "unit bands: $registers registers"
