# SRAM pin registers
# Every register that an SRAM output feeds, or that drives an SRAM input, is
# put in the rows just outside the macro's pin edge, level with its pin, and
# held there (FIRM) through global placement and legalisation. In run route-2
# the placer had put the interpolator's read-data registers on the far side
# of u_taps1, so that its A_DOUT pins drove up to 319 fF round the macro
# against their limit of 64 fF. A register beside its pin leaves the SRAM a
# short wire, and the long way is then the register's, with a whole cycle and
# a cell that can be buffered.
#
# Sourced by place.tcl ahead of global placement; sets pinned_registers to
# the instances placed here.

set pin_rows_searched 8
set pin_shift_max 40.0

# row segments as {y x_low x_high site_width height orient}
set pin_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  lappend pin_rows [list [$box yMin] [$box xMin] [$box xMax] [$site getWidth] [$site getHeight] [$row getOrient]]
}

# occupied intervals in each row, by row y
set pin_taken [dict create]

proc pin_free { y low high } {
  global pin_taken
  if { ![dict exists $pin_taken $y] } {
    return 1
  }
  foreach interval [dict get $pin_taken $y] {
    lassign $interval a b
    if { $low < $b && $high > $a } {
      return 0
    }
  }
  return 1
}

proc place_at_pin { inst pin_x edge_y upward } {
  global pin_rows pin_taken pin_rows_searched pin_shift_max
  set width [[$inst getMaster] getWidth]
  # the rows outside the edge, nearest first
  set candidates {}
  foreach row $pin_rows {
    lassign $row y low high site height orient
    if { $upward && $y >= $edge_y } {
      lappend candidates [list [expr { $y - $edge_y }] $row]
    } elseif { !$upward && $y + $height <= $edge_y } {
      lappend candidates [list [expr { $edge_y - $y - $height }] $row]
    }
  }
  set candidates [lsort -integer -index 0 $candidates]
  set rows_seen {}
  set best ""
  foreach candidate $candidates {
    lassign $candidate distance row
    lassign $row y low high site height orient
    if { [lsearch -exact $rows_seen $y] < 0 } {
      lappend rows_seen $y
    }
    if { [llength $rows_seen] > $pin_rows_searched } {
      break
    }
    set centre [expr { $low + round(($pin_x - $width / 2.0 - $low) / double($site)) * $site }]
    set steps [expr { int([ord::microns_to_dbu $pin_shift_max] / $site) }]
    for { set step 0 } { $step <= $steps } { incr step } {
      foreach sign {1 -1} {
        set x [expr { $centre + $sign * $step * $site }]
        if { $x < $low || $x + $width > $high || ![pin_free $y $x [expr { $x + $width }]] } {
          continue
        }
        set cost [expr { abs($x + $width / 2.0 - $pin_x) + $distance }]
        if { $best eq "" || $cost < [lindex $best 0] } {
          set best [list $cost $x $y $orient]
        }
        break
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 41 "no row free beside the SRAM pin for [$inst getName]"
  }
  lassign $best cost x y orient
  dict lappend pin_taken $y [list $x [expr { $x + $width }]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set pinned_registers {}
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set box [$macro getBBox]
  set registers {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if { [string match A_BIST* $name] } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if { !$found } {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { $inst eq $macro || ![[$inst getMaster] isSequential] } {
        continue
      }
      set drives_macro [expr { [$iterm isInputSignal] && [$other isOutputSignal] }]
      set fed_by_macro [expr { [$iterm isOutputSignal] && [$other isInputSignal] \
        && [[$other getMTerm] getName] eq "D" }]
      if { ($drives_macro || $fed_by_macro) && [lsearch -exact $pinned_registers $inst] < 0 } {
        lappend registers [list $pin_x $pin_y $inst]
        lappend pinned_registers $inst
      }
    }
  }
  if { [llength $registers] == 0 } {
    continue
  }
  # the pin edge is the one that the pins lie on
  set pin_y [lindex $registers 0 1]
  set upward [expr { abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin]) }]
  set edge_y [expr { $upward ? [$box yMax] : [$box yMin] }]
  foreach register [lsort -integer -index 0 $registers] {
    lassign $register pin_x pin_y inst
    place_at_pin $inst $pin_x $edge_y $upward
  }
  utl::report [format "pin registers: %3d beside %s (%s edge)" [llength $registers] [$macro getName] \
    [expr { $upward ? "north" : "south" }]]
}
