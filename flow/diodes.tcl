# Antenna diodes at the SRAMs' edges
#
# An SRAM's gates lie inside the macro, and the gates that its outputs drive
# are joined to its drivers only through the macro's pins. The flow's own
# antenna check counts the pins' LEF gate and metal areas, but not the
# metal inside the macro, which takes up to 41% of the limit, nor which
# layer first joins a driver or a diode to the gate. The kit's rule deck in
# its stricter reading, where a driver or a diode counts only from the metal
# that joins it, found two SRAM address nets of run relayout-7's GDS at 259
# and 245 on Metal3 against the limit of 200, both passed by check_antennas.
#
# Each SRAM input therefore gets an sg13g2_antennanp beside its pin, outside
# the macro's keep-out on the pin's edge, and each gate input that an SRAM
# output drives gets one beside its cell, so that the diode is joined on the
# lowest metal of the route. A pin whose net already has a diode within
# reach is left as it is, so that the routing stage and each ECO pass add
# only what a new cell or a moved one lacks. A tied input (one tie cell for
# each pin, placed by the floorplan stage) is left alone when its tie cell
# stands within reach: the tie cell's output is a driver beside the pin.
#
# The new diodes are PLACED. With lock set, every other placed cell is
# LOCKED, so that the legalisation that follows moves only the diodes, and
# macro_pin_diodes_unlock frees the cells that it locked; an ECO pass, whose
# cells are locked already and whose new cells must move, passes 0.

set diode_reach_macro 60.0
set diode_reach_gate 40.0

proc diode_pin_um { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc diode_inst_um { inst } {
  set box [$inst getBBox]
  return [list [expr { ([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2 }] \
    [expr { ([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2 }]]
}

proc diode_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# whether a cell of the net other than the pin's own, of the masters that
# match pattern, stands within reach of the point
proc diode_near { net point pattern reach } {
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if { [string match $pattern [[$inst getMaster] getName]] \
           && [diode_distance [diode_inst_um $inst] $point] <= $reach } {
      return 1
    }
  }
  return 0
}

# Adds the missing diodes and returns {diodes added, SRAM inputs, gate
# inputs, tied inputs left alone}. The tag names the new cells.
proc macro_pin_diodes { tag lock } {
  global macro_halo diode_reach_macro diode_reach_gate macro_diodes_locked
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  if { $diode_master eq "NULL" } {
    utl::error FLW 90 "antenna diodes: no sg13g2_antennanp master"
  }
  set height [ord::dbu_to_microns [$diode_master getHeight]]

  # the pins: {iterm kind} with kind macro or gate
  set targets {}
  set macros 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    incr macros
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$iterm isInputSignal] } {
        lappend targets [list $iterm macro]
      } elseif { [$iterm isOutputSignal] } {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if { [$load isInputSignal] && ![$master isBlock] && ![string match sg13g2_antenna* [$master getName]] } {
            lappend targets [list $load gate]
          }
        }
      }
    }
  }
  if { $macros == 0 } {
    utl::error FLW 91 "antenna diodes: no SRAM in the design"
  }

  set macro_diodes_locked {}
  foreach inst [$block getInsts] {
    if { $lock && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend macro_diodes_locked $inst
    }
  }

  set added 0
  set macro_pins 0
  set gate_pins 0
  set tied 0
  foreach target $targets {
    lassign $target iterm kind
    set net [$iterm getNet]
    set pin [diode_pin_um $iterm]
    if { $kind eq "macro" } {
      incr macro_pins
      set reach $diode_reach_macro
      if { [diode_near $net $pin sg13g2_tie* $reach] } {
        incr tied
        continue
      }
    } else {
      incr gate_pins
      set reach $diode_reach_gate
    }
    if { [diode_near $net $pin sg13g2_antenna* $reach] } {
      continue
    }
    lassign $pin x y
    if { $kind eq "macro" } {
      # outside the keep-out on the pin's edge
      set box [[$iterm getInst] getBBox]
      set y_min [ord::dbu_to_microns [$box yMin]]
      set y_max [ord::dbu_to_microns [$box yMax]]
      if { $y < ($y_min + $y_max) / 2 } {
        set y [expr { $y_min - $macro_halo - $height - 0.5 }]
      } else {
        set y [expr { $y_max + $macro_halo + 0.5 }]
      }
    } else {
      lassign [[$iterm getInst] getLocation] lx ly
      set x [ord::dbu_to_microns $lx]
      set y [ord::dbu_to_microns $ly]
    }
    incr added
    set diode [odb::dbInst_create $block $diode_master ${tag}_diode_$added]
    if { $diode eq "NULL" } {
      utl::error FLW 92 "antenna diodes: could not create ${tag}_diode_$added"
    }
    [$diode findITerm A] connect $net
    $diode setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $diode setPlacementStatus PLACED
  }
  return [list $added $macro_pins $gate_pins $tied]
}

proc macro_pin_diodes_unlock {} {
  global macro_diodes_locked
  foreach inst $macro_diodes_locked {
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
  set macro_diodes_locked {}
}

# Returns {farthest missing first}: the farthest that a legalised diode
# stands from the pin that it serves, over the pins that have one within
# reach, in um; the count of pins without one within reach; the first such
# pin. The stages note these; the stricter antenna deck on the GDS judges.
proc macro_pin_diodes_check {} {
  global diode_reach_macro diode_reach_gate
  set block [ord::get_db_block]
  set farthest 0.0
  set missing {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      set pins {}
      if { [$iterm isInputSignal] } {
        set pin [diode_pin_um $iterm]
        if { ![diode_near $net $pin sg13g2_tie* $diode_reach_macro] } {
          lappend pins [list $iterm $diode_reach_macro]
        }
      } elseif { [$iterm isOutputSignal] } {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if { [$load isInputSignal] && ![$master isBlock] && ![string match sg13g2_antenna* [$master getName]] } {
            lappend pins [list $load $diode_reach_gate]
          }
        }
      }
      foreach entry $pins {
        lassign $entry pin_iterm reach
        set point [diode_pin_um $pin_iterm]
        set nearest 1e30
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if { [string match sg13g2_antenna* [[$other_inst getMaster] getName]] } {
            set nearest [expr { min($nearest, [diode_distance [diode_inst_um $other_inst] $point]) }]
          }
        }
        if { $nearest > $reach } {
          lappend missing "[[$pin_iterm getInst] getName]/[[$pin_iterm getMTerm] getName]"
        } else {
          set farthest [expr { max($farthest, $nearest) }]
        }
      }
    }
  }
  return [list [format %.1f $farthest] [llength $missing] [lindex $missing 0]]
}
