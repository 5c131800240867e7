# Where the ECO stands a buffer between a driver and its loads, with the
# SRAMs in the way. Coordinates are in um.
#
# The SRAMs of the east column reach the core's east edge, so a net between
# the interpolator channel and the capture channel runs round u_taps1's west
# end. In run relayout-4-pd3 the first ECO pass put a buf_8 halfway between
# u_interp.x_i[12] (north of u_taps1) and its load group in the capture
# channel (south of u_capture.u_ref): the halfway point lay on u_taps1,
# legalization moved the buffer back beside the driver, and the two-pin net
# from there to the loads, with a macro on both of its L-shaped ways, left
# the incremental global route over capacity (GRT-0232). The global router
# widens a net's search box only a little, as flow/route.tcl also finds at
# the routing stage.
#
# buffer_point gives the buffer's place:
# - when both L-shaped ways between the driver and the loads cross a macro,
#   a point beside the end of one crossed macro from which the driver and
#   the loads each have a free L-shaped way, the shortest such way round;
# - else, when the straight halfway point lies on a macro or its keep-out,
#   the point halfway along a free L-shaped way;
# - else the straight halfway point, as before.

proc macro_boxes_um {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $boxes
}

# a segment or rectangle from (x0, y0) to (x1, y1) crosses the inside of a
# box grown by grow
proc meets_macro { boxes x0 y0 x1 y1 { grow 0.0 } } {
  set left [expr { min($x0, $x1) }]
  set right [expr { max($x0, $x1) }]
  set bottom [expr { min($y0, $y1) }]
  set top [expr { max($y0, $y1) }]
  foreach box $boxes {
    lassign $box mx0 my0 mx1 my1
    if { $right > $mx0 - $grow && $left < $mx1 + $grow && $top > $my0 - $grow && $bottom < $my1 + $grow } {
      return 1
    }
  }
  return 0
}

# An SRAM's pin lies inside its outline: the point moves out across the
# nearest edge, where the pin's wire starts.
proc outside { boxes point } {
  lassign $point x y
  foreach box $boxes {
    lassign $box mx0 my0 mx1 my1
    if { $x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1 } {
      set edges [list [list [expr { $x - $mx0 }] [expr { $mx0 - 0.5 }] $y] [list [expr { $mx1 - $x }] [expr { $mx1 + 0.5 }] $y] \
        [list [expr { $y - $my0 }] $x [expr { $my0 - 0.5 }]] [list [expr { $my1 - $y }] $x [expr { $my1 + 0.5 }]]]
      lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
    }
  }
  return [list $x $y]
}

# the free L-shaped ways from one point to another: "vertical" (first up or
# down, then across), "horizontal" (first across), or neither
proc free_ways { boxes from to } {
  lassign [outside $boxes $from] x0 y0
  lassign [outside $boxes $to] x1 y1
  set ways {}
  if { ![meets_macro $boxes $x0 $y0 $x0 $y1] && ![meets_macro $boxes $x0 $y1 $x1 $y1] } {
    lappend ways vertical
  }
  if { ![meets_macro $boxes $x0 $y0 $x1 $y0] && ![meets_macro $boxes $x1 $y0 $x1 $y1] } {
    lappend ways horizontal
  }
  return $ways
}

proc manhattan { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc buffer_point { from to } {
  global macro_halo
  set boxes [macro_boxes_um]
  set from [outside $boxes $from]
  set to [outside $boxes $to]
  lassign $from x0 y0
  lassign $to x1 y1
  set middle [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
  set ways [free_ways $boxes $from $to]
  if { [llength $ways] == 0 } {
    # round the end of a macro on the straight way
    set core [[ord::get_db_block] getCoreArea]
    set core_x0 [ord::dbu_to_microns [$core xMin]]
    set core_x1 [ord::dbu_to_microns [$core xMax]]
    set best ""
    set best_length 0
    foreach box $boxes {
      lassign $box mx0 my0 mx1 my1
      if { ![meets_macro [list $box] $x0 $y0 $x0 $y1] && ![meets_macro [list $box] $x1 $y0 $x1 $y1] \
        && ![meets_macro [list $box] $x0 $y0 $x1 $y0] && ![meets_macro [list $box] $x0 $y1 $x1 $y1] } {
        continue
      }
      foreach x [list [expr { $mx0 - $macro_halo - 5.0 }] [expr { $mx1 + $macro_halo + 5.0 }]] {
        if { $x < $core_x0 || $x > $core_x1 } {
          continue
        }
        foreach y [list $y0 $y1] {
          set point [list $x $y]
          if { [meets_macro $boxes $x $y $x $y $macro_halo] \
            || [llength [free_ways $boxes $from $point]] == 0 || [llength [free_ways $boxes $point $to]] == 0 } {
            continue
          }
          set length [expr { [manhattan $from $point] + [manhattan $point $to] }]
          if { $best eq "" || $length < $best_length } {
            set best $point
            set best_length $length
          }
        }
      }
    }
    if { $best ne "" } {
      return [list round $best]
    }
    return [list straight $middle]
  }
  if { ![meets_macro $boxes {*}$middle {*}$middle $macro_halo] } {
    return [list straight $middle]
  }
  # halfway along the first free L-shaped way
  set half [expr { [manhattan $from $to] / 2.0 }]
  if { [lindex $ways 0] eq "vertical" } {
    if { $half <= abs($y1 - $y0) } {
      set point [list $x0 [expr { $y0 + ($y1 >= $y0 ? $half : -$half) }]]
    } else {
      set rest [expr { $half - abs($y1 - $y0) }]
      set point [list [expr { $x0 + ($x1 >= $x0 ? $rest : -$rest) }] $y1]
    }
  } else {
    if { $half <= abs($x1 - $x0) } {
      set point [list [expr { $x0 + ($x1 >= $x0 ? $half : -$half) }] $y0]
    } else {
      set rest [expr { $half - abs($x1 - $x0) }]
      set point [list $x1 [expr { $y0 + ($y1 >= $y0 ? $rest : -$rest) }]]
    }
  }
  return [list along $point]
}
