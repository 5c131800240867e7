source [file dirname [info script]]/common.tcl

load_stage $flow_dir/5_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc microns { value } {
  return [ord::dbu_to_microns $value]
}

proc dbu { value } {
  return [ord::microns_to_dbu $value]
}

# Places one clock buffer fed from a net and returns its output net.
proc add_buffer { name master x y input } {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

proc move_sink { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

proc centroid { iterms } {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    set sum_x [expr { $sum_x + [microns $x] }]
    set sum_y [expr { $sum_y + [microns $y] }]
  }
  set count [llength $iterms]
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

# An inverter turns the edge, so it counts as a sink: the falling-edge
# synchronizer stage of the rate-matching FIFO is clocked through one.
proc is_tree_cell { inst } {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# Clock pins below a net, through the buffers of its tree. The tree builder's
# dummy loads have no output net and count as no sink.
proc tree_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks {*}[tree_sinks_from $iterm]
    }
  }
  return $sinks
}

proc tree_sinks_from { iterm } {
  set inst [$iterm getInst]
  if { ![is_tree_cell $inst] } {
    return [list $iterm]
  }
  set sinks {}
  foreach output [$inst getITerms] {
    if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
      lappend sinks {*}[tree_sinks [$output getNet]]
    }
  }
  return $sinks
}

# Arrival of the rising clock edge at a pin for each corner, in ns, midway
# between the early and the late arrival.
proc clock_arrival { iterm } {
  sta::find_timing
  # An inverter counts at the flop that it clocks, from the falling edge.
  set inst [$iterm getInst]
  set output [$inst findITerm Y]
  if { [string match sg13g2_inv_* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL" } {
    foreach load [[$output getNet] getITerms] {
      if { [$load isInputSignal] && [[[$load getInst] getMaster] isSequential] } {
        set iterm $load
      }
    }
  }
  set pin [sta::find_pin [$iterm getName]]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> corner clock edge] } {
        set edge_time [lindex [[lindex [get_clocks $clock] 0] waveform] [expr { $edge eq "v" }]]
        dict lappend times $corner [expr { [$path arrival] - $edge_time }]
      }
    }
    $paths finish
  }
  set arrival {}
  dict for {corner values} $times {
    set middle [expr { ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 }]
    dict set arrival $corner [expr { $middle * 1e9 }]
  }
  return $arrival
}

# clock cells
set trunk_cell sg13g2_buf_16
set tap_cell sg13g2_buf_8
set pad_cell sg13g2_buf_4
# A buf_16 drives 500 um of trunk with a clean edge, and every shorter step
# would add about 0.13 ns to each branch.
set trunk_step 500.0

# core and clock pin
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set centre_x [expr { ($core_left + $core_right) / 2 }]
set pin_box [[$block findBTerm clk_dac] getBBox]
set pin_y [microns [$pin_box yCenter]]
set clock_net [$block findNet clk_dac]

# msb first stages at the write pointer
# The MSB's first stages, any buffer ahead of them and the inverter that
# clocks the falling one stand at the MSB's flop before the tree is built, so
# that the balance sees them there. Moved by the routed ECO instead, each got
# a buf_4 below its balanced leaf, and u_msb.stage1 reached 2.730 ns at the
# slow corner in run tx-route-2, past the 2.7 ns ceiling.
foreach cell [get_cells {u_adc_port.u_msb.stage1* u_adc_port.u_msb_fall.stage1*}] {
  set inst [sta::sta_to_db_inst $cell]
  if { [$inst findITerm D] eq "NULL" } {
    continue
  }
  set chain [list $inst]
  set iterm [$inst findITerm D]
  set source ""
  for { set depth 0 } { $depth < 4 && $source eq "" } { incr depth } {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    if { [string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      lappend chain $driver
      set iterm [$driver findITerm A]
    } else {
      set source $driver
    }
  }
  if { $source eq "" } {
    utl::error FLW 66 "no flop found ahead of [$inst getName]"
  }
  set clock_loads {}
  set clock_driver ""
  foreach other [[[$inst findITerm CLK] getNet] getITerms] {
    if { [$other isOutputSignal] } {
      set clock_driver [$other getInst]
    } elseif { [$other isInputSignal] } {
      lappend clock_loads $other
    }
  }
  if { $clock_driver ne "" && [llength $clock_loads] == 1 && [string match sg13g2_inv_* [[$clock_driver getMaster] getName]] } {
    lappend chain $clock_driver
  }
  lassign [$source getLocation] x y
  lassign [$inst getLocation] old_x old_y
  foreach member $chain {
    $member setLocation $x $y
    $member setPlacementStatus PLACED
  }
  utl::report [format "%s and %d other cells moved %.0f um to %s" [$inst getName] [expr { [llength $chain] - 1 }] \
    [microns [expr { abs($x - $old_x) + abs($y - $old_y) }]] [$source getName]]
}

# branches
# Each clock gate heads one branch, found by master. The ungated sinks are
# cut in two at the middle of the east arm: the DAC port and reset flops
# near the pins, and the servo, configuration and synchronizer flops inside.
set branches {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if { [regexp {tap\[(\d+)\]} $name -> index] } {
    set region tap$index
  } elseif { ![regexp {_(framer|interp|capture|adapt|fb|reg)\M} $name -> region] } {
    utl::error FLW 60 "clock gate $name matches no region"
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set branch($region,input) $iterm
  set branch($region,inst) $inst
  set branch($region,sinks) [tree_sinks $gated_net]
  set branch($region,net) [$gated_net getName]
  lappend branches $region
}
if { [llength $branches] < 8 } {
  utl::error FLW 61 "[llength $branches] clock gates on clk_dac, expected at least 8"
}

set east_split [expr { ($centre_x + $core_right) / 2 }]
set branch(ungated_east,sinks) {}
set branch(ungated_centre,sinks) {}
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" } {
    continue
  }
  lassign [centroid [list $iterm]] x y
  if { $x > $east_split } {
    lappend branch(ungated_east,sinks) $iterm
  } else {
    lappend branch(ungated_centre,sinks) $iterm
  }
}
# A half that placement left without flops gets no tap.
foreach name {ungated_east ungated_centre} {
  if { [llength $branch($name,sinks)] > 0 } {
    lappend branches $name
  }
}

foreach name $branches {
  set branch($name,centre) [centroid $branch($name,sinks)]
}

# trunk nodes
# The trunk runs from the east pin along the pin's row to the core centre and
# from there north and south along a spine that reaches the farthest branch.
# A node that falls inside a macro or its halo is moved along the trunk
# towards the pin, clear of it.
set spine_low $pin_y
set spine_high $pin_y
foreach name $branches {
  lassign $branch($name,centre) x y
  set spine_low [expr { min($spine_low, $y) }]
  set spine_high [expr { max($spine_high, $y) }]
}

set blocked {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set margin [expr { $macro_halo + 5.0 }]
    lappend blocked [list [expr { [microns [$box yMin]] - $margin }] [expr { [microns [$box yMax]] + $margin }] \
      [expr { [microns [$box xMin]] - $margin }] [expr { [microns [$box xMax]] + $margin }]]
  }
}
proc spine_node { x y direction } {
  global blocked
  foreach box $blocked {
    lassign $box bottom top left right
    if { $x > $left && $x < $right && $y > $bottom && $y < $top } {
      set y [expr { $direction > 0 ? $bottom : $top }]
    }
  }
  return [list $x $y]
}

set arm_start [expr { $core_right - 10.0 }]
set east_count [expr { int(ceil(($arm_start - $centre_x) / $trunk_step)) }]
set east_nodes {}
for { set index 0 } { $index <= $east_count } { incr index } {
  set x [expr { $arm_start - $index * ($arm_start - $centre_x) / $east_count }]
  lappend east_nodes [list east_$index $x $pin_y]
}
set north_count [expr { int(ceil(($spine_high - $pin_y) / $trunk_step)) }]
set north_nodes {}
for { set index 1 } { $index <= $north_count } { incr index } {
  set y [expr { $pin_y + $index * ($spine_high - $pin_y) / $north_count }]
  lappend north_nodes [concat north_$index [spine_node $centre_x $y 1]]
}
set south_count [expr { int(ceil(($pin_y - $spine_low) / $trunk_step)) }]
set south_nodes {}
for { set index 1 } { $index <= $south_count } { incr index } {
  set y [expr { $pin_y - $index * ($pin_y - $spine_low) / $south_count }]
  lappend south_nodes [concat south_$index [spine_node $centre_x $y -1]]
}

# Where the spine crosses a macro between two nodes, it goes round the
# macro's west end through two more nodes, so that the tree's estimate sees
# the wire that the router lays. Straight across u_taps1 the estimate took
# 373 um where the router laid 953 um round the macro (run route-3).
foreach half {north south} {
  set nodes_round {}
  set last [list $centre_x $pin_y]
  foreach node [set ${half}_nodes] {
    lassign $node name x y
    lassign $last last_x last_y
    foreach box $blocked {
      lassign $box bottom top left right
      if { $x > $left && $x < $right && min($y, $last_y) < $bottom && max($y, $last_y) > $top } {
        set round_x [expr { $left - 5.0 }]
        lappend nodes_round [list ${name}_round_0 $round_x $last_y] [list ${name}_round_1 $round_x $y]
      }
    }
    lappend nodes_round $node
    set last [list $x $y]
  }
  set ${half}_nodes $nodes_round
}

# trunk buffers
# The east arm ends in the hub at the centre, which feeds both halves of the
# spine.
set input $clock_net
foreach node $east_nodes {
  lassign $node name x y
  set node_net($name) [add_buffer trunk_$name $trunk_cell $x $y $input]
  set node_at($name) [list $x $y]
  set input $node_net($name)
}
set hub [lindex $east_nodes end 0]
foreach half {north south} {
  set input $node_net($hub)
  foreach node [set ${half}_nodes] {
    lassign $node name x y
    set node_net($name) [add_buffer trunk_$name $trunk_cell $x $y $input]
    set node_at($name) [list $x $y]
    set input $node_net($name)
  }
}

# taps
# Each branch hangs on the trunk node nearest to its sinks. A gate is moved
# beside that node, and the ungated sinks get a tap buffer there.
set nodes [concat $east_nodes $north_nodes $south_nodes]
set slot {}
foreach name $branches {
  lassign $branch($name,centre) x y
  set best ""
  foreach node $nodes {
    lassign $node node_name node_x node_y
    set distance [expr { abs($node_x - $x) + abs($node_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $node_name
      set best_distance $distance
    }
  }
  dict incr slot $best
  lassign $node_at($best) x y
  set tap_x [expr { $x + 12.0 * [dict get $slot $best] }]
  if { [string match ungated_* $name] } {
    set tap_net [add_buffer tap_$name $tap_cell $tap_x $y $node_net($best)]
    foreach iterm $branch($name,sinks) {
      move_sink $iterm $tap_net
    }
    set branch($name,net) [$tap_net getName]
    set branch($name,input) [[$block findInst tap_$name] findITerm A]
  } else {
    $branch($name,inst) setLocation [dbu $tap_x] [dbu $y]
    move_sink $branch($name,input) $node_net($best)
  }
  utl::report [format "branch %-15s sinks %4d at %6.0f %6.0f, tap on trunk node %s" $name \
    [llength $branch($name,sinks)] {*}$branch($name,centre) $best]
}

# gate outputs and sinks behind a macro
# A clock gate is a weak cell, so each gate drives only a tap of trunk size
# beside it, and the regional tree hangs below that tap. The placement estimate takes the straight way from a gate to its sinks, but
# a wire cannot cross an SRAM: sinks that a macro hides from their gate on
# both L-shaped ways are reached around the macro's end. Run calib-1 measured
# such sinks in u_interp 0.4 to 0.8 ns later after extraction than estimated,
# where every other region was within 0.2 ns. So each such group gets a tap
# of its own at the macro's end, level with the group, and the rest of the
# branch a tap at the gate, both fed from the gate. The way from the gate to
# the end tap is then an L around the macro, which the estimate sees at its
# true length.
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]]
  }
}

# the macro that an axis-parallel segment crosses, or "", leaving out the
# sink's own macro, whose clock pin lies inside its outline
proc crossed_macro { x1 y1 x2 y2 own } {
  global macro_boxes
  set low_x [expr { min($x1, $x2) }]
  set high_x [expr { max($x1, $x2) }]
  set low_y [expr { min($y1, $y2) }]
  set high_y [expr { max($y1, $y2) }]
  foreach box $macro_boxes {
    lassign $box name left bottom right top
    if { $name eq $own } {
      continue
    }
    if { $high_x > $left && $low_x < $right && $high_y > $bottom && $low_y < $top } {
      return $name
    }
  }
  return ""
}

proc hiding_macro { gate_x gate_y x y own } {
  set first [crossed_macro $gate_x $gate_y $x $gate_y $own]
  if { $first eq "" } {
    set first [crossed_macro $x $gate_y $x $y $own]
  }
  set second [crossed_macro $gate_x $gate_y $gate_x $y $own]
  if { $second eq "" } {
    set second [crossed_macro $gate_x $y $x $y $own]
  }
  if { $first ne "" && $second ne "" } {
    return $first
  }
  return ""
}

foreach name $branches {
  if { [string match ungated_* $name] } {
    continue
  }
  set gate $branch($name,inst)
  set gate_box [$gate getBBox]
  set gate_x [microns [expr { ([$gate_box xMin] + [$gate_box xMax]) / 2 }]]
  set gate_y [microns [expr { ([$gate_box yMin] + [$gate_box yMax]) / 2 }]]
  set hidden [dict create]
  set open {}
  foreach iterm $branch($name,sinks) {
    lassign [centroid [list $iterm]] x y
    set macro [hiding_macro $gate_x $gate_y $x $y [[$iterm getInst] getName]]
    if { $macro eq "" } {
      lappend open $iterm
    } else {
      dict lappend hidden $macro $iterm
    }
  }
  set gclk [[$gate findITerm GCLK] getNet]
  set tree_nets_of_branch {}
  # Where taps go round a macro, the gate drives one buffer beside it, which
  # drives them all: in a first try the gate itself drove the wire round
  # u_taps1, with a slew of 1.6 ns and 1.28 ns of delay.
  if { [dict size $hidden] > 0 } {
    set gclk [add_buffer tap_${name}_drive $trunk_cell [expr { $gate_x + 8.0 }] [expr { $gate_y + 4.0 }] $gclk]
  }
  set main_net [add_buffer tap_${name}_main $trunk_cell [expr { $gate_x + 8.0 }] $gate_y $gclk]
  foreach iterm $open {
    move_sink $iterm $main_net
  }
  lappend tree_nets_of_branch [$main_net getName]
  set index 0
  dict for {macro iterms} $hidden {
    foreach box $macro_boxes {
      if { [lindex $box 0] eq $macro } {
        lassign $box - left bottom right top
      }
    }
    lassign [centroid $iterms] - y
    set west [expr { $left - $macro_halo - 6.0 }]
    set east [expr { $right + $macro_halo + 6.0 }]
    set ends {}
    if { $west > $core_left + 5.0 } {
      lappend ends $west
    }
    if { $east < $core_right - 5.0 } {
      lappend ends $east
    }
    if { [llength $ends] == 0 } {
      utl::error FLW 63 "macro $macro spans the core, so branch $name cannot reach round it"
    }
    set x [lindex [lsort -real -command [list apply {{ref a b} {
      expr { abs($a - $ref) < abs($b - $ref) ? -1 : (abs($a - $ref) > abs($b - $ref) ? 1 : 0) } }} $gate_x] $ends] 0]
    set end_net [add_buffer tap_${name}_round_$index $trunk_cell $x $y $gclk]
    foreach iterm $iterms {
      move_sink $iterm $end_net
    }
    lappend tree_nets_of_branch [$end_net getName]
    utl::report [format "branch %-15s %4d sinks behind %s, tap at %6.0f %6.0f; %d sinks on the gate's side" \
      $name [llength $iterms] $macro $x $y [llength $open]]
    incr index
  }
  set branch($name,net) $tree_nets_of_branch
}

# adc input branch
# The ADC input registers beside the east pins get a short branch of their
# own from the clk_adc pin, since the port's window counts from the pin: a
# tap buffer and one leaf buffer for every eight registers along the edge.
# The rest of clk_adc gets an ordinary tree.
set adc_net [$block findNet clk_adc]
set adc_inputs {}
set frontier {}
foreach bterm [$block getBTerms] {
  if { [string match adc_* [$bterm getName]] && [$bterm getNet] ne "NULL" } {
    lappend frontier [$bterm getNet]
  }
}
for { set level 0 } { $level < 4 && [llength $frontier] > 0 } { incr level } {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isSequential] } {
        set clock_pin [$inst findITerm CLK]
        if { [$clock_pin getNet] eq $adc_net && [lsearch -exact $adc_inputs $clock_pin] < 0 } {
          lappend adc_inputs $clock_pin
        }
      } else {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set frontier $next
}
lassign [centroid $adc_inputs] x y
set adc_tap [add_buffer tap_adc_inputs $trunk_cell $x $y $adc_net]
set along {}
foreach iterm $adc_inputs {
  lappend along [list [lindex [centroid [list $iterm]] 1] $iterm]
}
set along [lsort -real -index 0 $along]
for { set first 0 } { $first < [llength $along] } { incr first 8 } {
  set group {}
  foreach pair [lrange $along $first [expr { $first + 7 }]] {
    lappend group [lindex $pair 1]
  }
  lassign [centroid $group] x y
  set leaf_net [add_buffer leaf_adc_inputs_[expr { $first / 8 }] $tap_cell $x $y $adc_tap]
  foreach iterm $group {
    move_sink $iterm $leaf_net
  }
}
utl::report [format "branch adc_inputs      sinks %4d at %6.0f %6.0f" [llength $adc_inputs] {*}[centroid $adc_inputs]]

# The other clk_adc sinks move behind a tap of their own, since the tree
# builder would take the input branch's tap for a sink and delay it.
set adc_rest {}
foreach iterm [$adc_net getITerms] {
  if { [$iterm isInputSignal] && [[$iterm getInst] getName] ne "tap_adc_inputs" } {
    lappend adc_rest $iterm
  }
}
# The rest's flops lie where the FIFO's read logic is, over up to 450 by
# 825 um of the east, and one tree from one tap reached them at 1.02 to
# 1.43 ns after routing (run route-6, tap at their centre, which settled
# 315 um off inside the macro column). So a trunk-size buffer at the pin
# drives one tap for each band of at most 72 flops, north to south, and each
# tap stands at the flop nearest its band's centre.
set rest_drive [add_buffer tap_adc_rest $trunk_cell [expr { $core_right - 10.0 }] \
  [microns [[[$block findBTerm clk_adc] getBBox] yCenter]] $adc_net]
set rest_nets {}
set by_height [lsort -real -index 1 [lmap iterm $adc_rest { list $iterm [lindex [centroid [list $iterm]] 1] }]]
set band_count [expr { int(ceil([llength $by_height] / 72.0)) }]
set band_size [expr { int(ceil(double([llength $by_height]) / $band_count)) }]
for { set band 0 } { $band < $band_count } { incr band } {
  set iterms [lmap pair [lrange $by_height [expr { $band * $band_size }] [expr { ($band + 1) * $band_size - 1 }]] { lindex $pair 0 }]
  lassign [centroid $iterms] centre_x centre_y
  set nearest ""
  foreach iterm $iterms {
    lassign [centroid [list $iterm]] x y
    set distance [expr { abs($x - $centre_x) + abs($y - $centre_y) }]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest [list $x $y]
      set nearest_distance $distance
    }
  }
  set band_net [add_buffer tap_adc_rest_$band $trunk_cell {*}$nearest $rest_drive]
  foreach iterm $iterms {
    move_sink $iterm $band_net
  }
  lappend rest_nets [$band_net getName]
  utl::report [format "branch adc_rest_%d      sinks %4d at %6.0f %6.0f, tap at %6.0f %6.0f" $band [llength $iterms] \
    $centre_x $centre_y {*}$nearest]
}

# clock cells on legal sites
# The trunk, the taps, the gates and the ADC branch stand where the plan puts
# them, each on the nearest free site, and are held there while the tree is
# built and balanced. Left to legalisation among the logic, taps planned off
# the core's edge or on top of one another moved up to 414 um (run route-5:
# tap_ungated_east 280 um from its sinks gave 345 ps of clock-pin slew).
# Cells already held (FIRM) count as taken, so that a later call places its
# cells round the earlier ones. Taken places are kept by row, since the
# tree's own buffers number over a thousand. A cell that finds no free site
# within ten rows and ten of its widths stops the stage when it is one of the
# plan's cells; a tree buffer is then left to legalisation and counted.
proc settle_clock_cells { cells strict } {
  global block
  set rows {}
  foreach row [$block getRows] {
    set origin [$row getOrigin]
    lappend rows [list [lindex $origin 1] [lindex $origin 0] [$row getOrient] [[$row getSite] getWidth] \
      [[$row getSite] getHeight] [[$row getBBox] xMax]]
  }
  set rows [lsort -integer -index 0 $rows]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # fences hold only their own group's cells
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set moved_most 0.0
  set moved_name ""
  set settled {}
  set unsettled 0
  foreach inst $cells {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] want_x want_y
    # The nearest row by height, then the sites round the planned place,
    # nearest first, over the ten rows of the list either side. Run route-7
    # searched every row segment instead and put the interpolator's taps at
    # their planned places beside the gate, and its routed interpolator
    # flops came out at 2.44 to 3.20 ns against an estimate of 2.41 to 2.59
    # ns; with this search (run route-6) they stood at the west end of
    # u_taps1 and came out at 2.54 to 2.78 ns.
    set row_index 0
    set best ""
    for { set index 0 } { $index < [llength $rows] } { incr index } {
      set distance [expr { abs([lindex $rows $index 0] - $want_y) }]
      if { $best eq "" || $distance < $best } {
        set best $distance
        set row_index $index
      }
    }
    # the sites round the planned place, nearest first
    set steps {}
    if { $strict } {
      for { set row_step -10 } { $row_step <= 10 } { incr row_step } {
        for { set column_step -10 } { $column_step <= 10 } { incr column_step } {
          lappend steps [list [expr { abs($row_step) * $height + abs($column_step) * $width }] \
            [expr { $row_index + $row_step }] $column_step]
        }
      }
    } else {
      # A tree buffer that the builder put inside a macro goes to the nearest
      # row segment by true distance: the nearest row by height alone can be
      # a segment that ends a macro's width away (a first try of this stage
      # moved clkbuf_4_5__f_tap_adc_rest_1_clk 479 um so).
      set near {}
      for { set index 0 } { $index < [llength $rows] } { incr index } {
        lassign [lindex $rows $index] row_y row_x - - - row_end
        set x [expr { max($row_x, min($want_x, $row_end - $width)) }]
        lappend near [list [expr { abs($x - $want_x) + abs($row_y - $want_y) }] $index]
      }
      foreach pair [lrange [lsort -integer -index 0 $near] 0 40] {
        lassign $pair - index
        lassign [lindex $rows $index] row_y row_x - - - row_end
        set x [expr { max($row_x, min($want_x, $row_end - $width)) }]
        for { set column_step -10 } { $column_step <= 10 } { incr column_step } {
          lappend steps [list [expr { abs($x + $column_step * $width - $want_x) + abs($row_y - $want_y) }] \
            $index $column_step]
        }
      }
    }
    set placed 0
    foreach step [lsort -integer -index 0 $steps] {
      if { $placed } {
        break
      }
      lassign $step - index column_step
      if { $index < 0 || $index >= [llength $rows] } {
        continue
      }
      lassign [lindex $rows $index] row_y row_x orient site_width site_height row_end
      if { $strict } {
        set x [expr { $row_x + int(round(double($want_x - $row_x) / $site_width)) * $site_width + $column_step * $width }]
        set x [expr { max($row_x, min($x, $row_end - $width)) }]
      } else {
        set x [expr { $row_x + int(round(double(max($row_x, min($want_x, $row_end - $width)) - $row_x) / $site_width)) * $site_width + $column_step * $width }]
        if { $x < $row_x || $x > $row_end - $width } {
          continue
        }
      }
      set x [expr { $row_x + (($x - $row_x) / $site_width) * $site_width }]
      set box [list $x $row_y [expr { $x + $width }] [expr { $row_y + $height }]]
      set free 1
      foreach other $boxes {
        lassign $other x1 y1 x2 y2
        if { [lindex $box 0] < $x2 && [lindex $box 2] > $x1 && [lindex $box 1] < $y2 && [lindex $box 3] > $y1 } {
          set free 0
          break
        }
      }
      if { $free && [dict exists $taken $row_y] } {
        foreach span [dict get $taken $row_y] {
          lassign $span x1 x2
          if { [lindex $box 0] < $x2 && [lindex $box 2] > $x1 } {
            set free 0
            break
          }
        }
      }
      if { $free } {
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        dict lappend taken $row_y [list $x [lindex $box 2]]
        lappend settled $inst
        set placed 1
        set moved [microns [expr { abs($x - $want_x) + abs($row_y - $want_y) }]]
        if { $moved > $moved_most } {
          set moved_most $moved
          set moved_name [$inst getName]
        }
      }
    }
    if { !$placed } {
      if { $strict } {
        utl::error FLW 64 "no free site near the planned place of clock cell [$inst getName]"
      }
      incr unsettled
    }
  }
  utl::report [format "clock cells settled: %d, farthest from its planned place %.1f um (%s), left to legalisation %d" \
    [llength $settled] $moved_most $moved_name $unsettled]
  return $settled
}
set plan_cells {}
foreach inst [$block getInsts] {
  if { [regexp {^(trunk|tap|leaf_adc)_} [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1" } {
    lappend plan_cells $inst
  }
}
set settled_cells [settle_clock_cells $plan_cells 1]

# Buffers that synthesis left on a clock net lose their loads when the sinks
# move to the taps, and go.
set orphans 1
while { $orphans > 0 } {
  set orphans 0
  foreach inst [$block getInsts] {
    if { ![is_tree_cell $inst] || [regexp {^(trunk|tap|leaf|pad)_} [$inst getName]] } {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if { $output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr orphans
    }
  }
}

# regional trees
# Only the listed nets get a tree, so the trunk above the taps stays as built.
# IHP's fanout limit of 8 holds for clock nets too. clk_bb and the rest of
# clk_adc get the tree builder's H-tree.
# The builder's dummy loads trim its own balance. Without them run route-18's
# routed clk_adc flops reached 1.046 ns against 0.973 ns in release 1.1, and
# clk_adc's skew 0.514 ns, over its 0.5 ns: clk_bb and clk_adc keep them.
# The clk_dac trees below have none (499 dummy loads took 1.9 of 29.3 mW of
# the clock estimate with every gate open in a trial on release 1.1's
# placement, scripts/clock_power.tcl).
clock_tree_synthesis -clk_nets [join [list clk_bb {*}$rest_nets]] \
  -buf_list [list $tap_cell $trunk_cell] -root_buf $trunk_cell \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 250 -repair_clock_nets

# The clk_dac branches get trees of their own with eight loads a buffer at
# every level. The builder's H-tree splits in two at each level: below the
# interpolator's gate it took eight levels of sg13g2_buf_16 to reach 550
# flops, so 1.6 to 1.9 ns of the insertion lay below the gates and nothing
# was left for a shared trunk delay (trial of the tree stage on release
# 1.1's placement). Here the sinks below each tap are cut into groups of at
# most eight by halving along the longer side, with the halves' sizes in
# whole groups; each group gets a buffer at its centroid, and the buffers
# are grouped again until at most eight hang on the tap: three levels below
# a tap of a thousand flops. An SRAM's clock pin hangs on the tap itself,
# so that it leads the flops, and the balance below sets its lead.
proc split_groups { items limit } {
  set count [llength $items]
  if { $count <= $limit } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set index [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lsort -real -index $index $items]
  set groups [expr { int(ceil(double($count) / $limit)) }]
  set left [expr { int(round(double($count) * ($groups / 2) / $groups)) }]
  return [concat [split_groups [lrange $sorted 0 [expr { $left - 1 }]] $limit] \
    [split_groups [lrange $sorted $left end] $limit]]
}
set own_tree_cell sg13g2_buf_16
set own_tree_count 0
proc build_branch_tree { net } {
  global block own_tree_cell own_tree_count
  set items {}
  set macros 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[[$iterm getInst] getMaster] isBlock] } {
      incr macros
    } else {
      lappend items [list $iterm {*}[centroid [list $iterm]]]
    }
  }
  set level 0
  while { [llength $items] > max(1, 8 - $macros) } {
    set next {}
    foreach group [split_groups $items 8] {
      set xs [lmap item $group { lindex $item 1 }]
      set ys [lmap item $group { lindex $item 2 }]
      set x [expr { [tcl::mathfunc::sum {*}$xs] / [llength $xs] }]
      set y [expr { [tcl::mathfunc::sum {*}$ys] / [llength $ys] }]
      incr own_tree_count
      set name clkbuf_own_${level}_$own_tree_count
      set output [add_buffer $name $own_tree_cell $x $y $net]
      foreach item $group {
        move_sink [lindex $item 0] $output
      }
      lappend next [list [[$block findInst $name] findITerm A] $x $y]
    }
    set items $next
    incr level
  }
  return $level
}
proc tcl::mathfunc::sum { args } {
  set total 0.0
  foreach value $args {
    set total [expr { $total + $value }]
  }
  return $total
}
foreach name $branches {
  foreach net_name $branch($name,net) {
    set levels [build_branch_tree [$block findNet $net_name]]
    utl::report "branch $name: $levels levels below $net_name"
  }
}

# spread leaves
# The builder clusters sinks within 60 um, but where a region has few flops
# far apart it hangs them on one leaf: in run route-11 the feedback region's
# clkbuf_4_4__f_tap_fb_main_clk reached flops 775 um apart on both sides of
# u_capture.u_fb, and they saw 0.22 ns of clock slew at the slow corner
# after routing, which no size of buffer mends. A leaf whose loads span more
# than 300 um (width and height) has them cut in two along the longer side
# until each group spans at most 300 um, and each group after the first gets
# a twin of the leaf on the same input net.
proc sink_groups { iterms } {
  set located [lmap iterm $iterms { list $iterm {*}[centroid [list $iterm]] }]
  set xs [lmap entry $located { lindex $entry 1 }]
  set ys [lmap entry $located { lindex $entry 2 }]
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $iterms] < 2 || $span <= 300 } {
    return [list $iterms]
  }
  set index [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lmap entry [lsort -real -index $index $located] { lindex $entry 0 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [sink_groups [lrange $sorted 0 [expr { $half - 1 }]]] [sink_groups [lrange $sorted $half end]]]
}
set spread_twins 0
foreach inst [$block getInsts] {
  if { ![regexp {^clkbuf_} [$inst getName]] || ![is_tree_cell $inst] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set loads {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [regexp {^clkload} [[$iterm getInst] getName]] } {
      continue
    }
    if { [is_tree_cell [$iterm getInst]] } {
      set leaf 0
    }
    lappend loads $iterm
  }
  if { !$leaf || [llength $loads] < 2 } {
    continue
  }
  set groups [sink_groups $loads]
  foreach group [lrange $groups 1 end] {
    incr spread_twins
    lassign [centroid $group] x y
    set twin_net [add_buffer clkspread_$spread_twins [[$inst getMaster] getName] $x $y [[$inst findITerm A] getNet]]
    foreach iterm $group {
      move_sink $iterm $twin_net
    }
  }
}
utl::report "twins for leaves with spread loads: $spread_twins"

# fanout
# IHP's fanout limit of 8 holds at the tree's roots too, where the builder
# left 16 (runs route-6 and route-9: clkbuf_0_tap_reg_main_clk,
# clkbuf_0_tap_adc_rest_0_clk and clkbuf_0_tap_adc_rest_2_clk). A tree
# buffer over the limit gets a twin on the same input net that takes the
# eastern half of its loads, at their centroid; the balance below then
# counts the twin's delay like any other.
set split 0
for { set pass 1 } { $pass <= 4 } { incr pass } {
  set over {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { $driver ne "" && [llength $loads] > 8 && [is_tree_cell [$driver getInst]] } {
      lappend over [list $driver $loads]
    }
  }
  if { [llength $over] == 0 } {
    break
  }
  foreach pair $over {
    lassign $pair driver loads
    set inst [$driver getInst]
    set by_x {}
    foreach iterm $loads {
      lappend by_x [list $iterm [lindex [centroid [list $iterm]] 0]]
    }
    set moved [lmap pair [lrange [lsort -real -index 1 $by_x] [expr { [llength $loads] / 2 }] end] { lindex $pair 0 }]
    incr split
    lassign [centroid $moved] x y
    set twin_net [add_buffer clksplit_$split [[$inst getMaster] getName] $x $y [[$inst findITerm A] getNet]]
    foreach iterm $moved {
      move_sink $iterm $twin_net
    }
  }
}
utl::report "tree buffers split for fanout: $split"

# tree buffers at their loads
# The builder stands each buffer on a node of its own H-tree, not at its
# loads: in a trial of this stage 185 of 1,382 tree buffers stood more than
# 60 um from the centroid of their loads, interpolator leaves 240 to 290 um
# away across u_taps1 (clkbuf_leaf_17 at y 1733 um, its flops at 1495 um).
# Each of the builder's buffers moves to the centroid of its loads, leaves
# first and then each level above them, so that the wire that a leaf drives
# to its flops is short and the longer way is taken at a buffer's input. A
# dummy load follows its leaf.
proc tree_height { inst } {
  global tree_height_of
  set name [$inst getName]
  if { [info exists tree_height_of($name)] } {
    return $tree_height_of($name)
  }
  set height 0
  set net [[$inst findITerm X] getNet]
  if { $net ne "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [is_tree_cell [$iterm getInst]] } {
        set height [expr { max($height, [tree_height [$iterm getInst]] + 1) }]
      }
    }
  }
  set tree_height_of($name) $height
  return $height
}
set builder_cells {}
foreach inst [$block getInsts] {
  if { [regexp {^(clkbuf|clksplit|clkspread)_} [$inst getName]] && [is_tree_cell $inst] } {
    lappend builder_cells [list $inst [tree_height $inst]]
  }
}
set recentred 0
set moved_total 0.0
foreach pair [lsort -integer -index 1 $builder_cells] {
  set inst [lindex $pair 0]
  set net [[$inst findITerm X] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set loads {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [regexp {^clkload} [[$iterm getInst] getName]] } {
      lappend dummies [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 0 } {
    continue
  }
  lassign [centroid $loads] x y
  set master [$inst getMaster]
  set new_x [dbu [expr { $x - [microns [$master getWidth]] / 2 }]]
  set new_y [dbu [expr { $y - [microns [$master getHeight]] / 2 }]]
  lassign [$inst getLocation] old_x old_y
  set moved_total [expr { $moved_total + [microns [expr { abs($new_x - $old_x) + abs($new_y - $old_y) }]] }]
  $inst setLocation $new_x $new_y
  foreach dummy $dummies {
    $dummy setLocation $new_x $new_y
  }
  incr recentred
}
utl::report [format "tree buffers moved to their loads: %d, %.0f um in all" $recentred $moved_total]

# tree cells on legal sites
# The tree builder puts each buffer at its loads, but legalisation among the
# logic moved 181 of run route-9's 1,340 tree buffers more than 60 um from
# the centroid of their loads, leaves up to 290 um and across u_taps1
# (clkbuf_leaf_15 of the interpolator stood at y 1733 um with its flops at
# 1495 to 1510 um, 0.254 ns of slew at them and their clock 0.12 ns late
# after routing). So the tree's cells are held where the builder put them,
# each on the nearest free site, and the logic makes way for them, as for
# the trunk and taps.
proc unsettled_tree_cells {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "FIRM" && [regexp {^(clkbuf|clkload|clksplit|clkspread|pad|trunk_delay)_?} [$inst getName]] } {
      lappend cells $inst
    }
  }
  return $cells
}
lappend settled_cells {*}[settle_clock_cells [unsettled_tree_cells] 0]

# tree buffer sizes
# The builder draws every buffer of its tree from the largest sizes: run
# route-15's tree had 990 sg13g2_buf_16 among 1,426 cells, about five clock
# pins a cell, and a buf_16's input alone takes 16 fF where a buf_4's takes
# 3.6 fF. Half of the block's power went to the clock network. Each of the
# builder's buffers below a clk_dac gate or tap, and the taps themselves,
# take the smallest size whose output edge stays within 0.12 ns at the slow
# corner, never larger than the builder's. The edge is the Liberty's: at the
# slow corner each size's rise transition grows by a fixed slope with its
# load, 2.95, 1.44, 0.74 and 0.37 ns a pF for buf_2, buf_4, buf_8 and buf_16
# from 0.022 ns. The load is the input pins' capacitance and the clock wire's
# (0.18 fF a um, times 1.12 at the slow corner) over the half perimeter of
# the net, a fifth more on nets of more than three pins. Leaves go first and
# then each level above them, so that a buffer is sized for loads already
# sized.
set size_ladder {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set size_slope {sg13g2_buf_2 2.95 sg13g2_buf_4 1.44 sg13g2_buf_8 0.74 sg13g2_buf_16 0.37}
set size_slew 0.12
proc lib_pin_cap { iterm } {
  global lib_pin_cap_of
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if { ![info exists lib_pin_cap_of($key)] } {
    set lib_pin [lindex [get_lib_pins */$key] 0]
    if { $lib_pin eq "" } {
      utl::error FLW 65 "no Liberty pin $key"
    }
    set lib_pin_cap_of($key) [get_property $lib_pin capacitance]
  }
  return $lib_pin_cap_of($key)
}
proc net_load { net } {
  set pins 0.0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set pins [expr { $pins + [lib_pin_cap $iterm] }]
    }
    lassign [centroid [list $iterm]] x y
    lappend xs $x
    lappend ys $y
  }
  set length [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $xs] > 3 } {
    set length [expr { $length * 1.2 }]
  }
  return [expr { $pins + 0.18e-3 * 1.12 * $length }]
}
set sizing_cells {}
array unset tree_height_of
# only the clk_dac branches: clk_adc's tree keeps its sizes, since its skew
# stands near its limit
proc tree_cells_below { net } {
  set cells {}
  if { $net eq "NULL" } {
    return $cells
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [is_tree_cell $inst] } {
      lappend cells $inst
      lappend cells {*}[tree_cells_below [[$inst findITerm X] getNet]]
    }
  }
  return $cells
}
foreach name $branches {
  if { [string match ungated_* $name] } {
    set heads [list [$block findNet $branch($name,net)]]
  } else {
    set heads [list [[$branch($name,inst) findITerm GCLK] getNet]]
  }
  foreach head $heads {
    foreach inst [tree_cells_below $head] {
      if { [regexp {^(clkbuf|clksplit|clkspread)_} [$inst getName]] ||
           [regexp {^tap_(.*)_(main|round_\d+|drive)$} [$inst getName]] } {
        lappend sizing_cells [list $inst [tree_height $inst]]
      }
    }
  }
}

# balance
# Neither the regional trees nor the tree builder's balance the branches
# against each other or an SRAM against the flops beside it. Pad buffers go
# ahead of each subtree that is early, as many as its latest sink allows
# within its window, and one level deeper where the latest allows none. Each round starts from a legal placement and fresh parasitics, since
# a pad's delay is known only then. A pad takes 0.12 to 0.17 ns at the slow
# corner, so a count is taken at 0.14 ns and room for it at 0.17 ns. The SRAM
# trees are held about 0.2 ns ahead of the flops, which the read path from the
# macros needs. Both windows stand 0.09 ns below the plan's (leaves 2.45 to
# 2.6 ns): run route-6's routed tree spread over 2.316 to 2.777 ns, the
# interpolator and feedback flops up to 0.2 ns later than their estimate,
# and the shift centres that spread in the 2.2 to 2.7 ns window.
# The SRAM window starts above the specification's 2.2 ns, since the SRAM
# clock pins count in the clk_dac window: a trial of this stage on release
# 1.1's placement left u_taps1's pin at 2.140 ns with a window from 2.18 ns,
# after the repairs below. Both windows stand 0.05 ns above those of the
# tree of large buffers: run route-18's routed tree of small ones came
# earlier than its estimate in most regions (tap 0 flops from 2.263 ns, the
# capture SRAMs at 2.198 ns, the ungated servo and configuration flops from
# 2.190 ns, under the 2.2 ns floor) and later only in the framer (to
# 2.544 ns), where the windows were 2.36 to 2.51 and 2.22 to 2.33 ns.
# The SRAM window is as wide as the longest pad (0.17 ns), so that an SRAM
# a little early always has room for one: in run route-19 the capture SRAMs
# stood 0.045 ns under a window of 0.11 ns, took no pad, and routed to
# 2.195 ns, under the 2.2 ns floor.
set leaf_window {2.41 2.56}
set sram_window {2.24 2.41}
# The ADC branch follows the rest of clk_adc: once the rest's tree is built,
# the branch aims at 0.4 ns below the rest's latest flop, within 0.5 to
# 0.72 ns, inside the plan's 0.45 to 0.75 ns. Since the wire model of run
# calib-2 the estimate holds after extraction: 0.45 to 0.6 ns estimated gave
# 0.434 to 0.459 ns in run route-5, with 0.494 ns of hold at the ADC inputs,
# and the branch 0.8 ns ahead of the rest's latest flop (0.85 to 1.25 ns).
set adc_window {0.62 0.72}
set pad_delay 0.14
set pad_delay_max 0.17
set pad_count 0

proc add_pad { iterm } {
  global pad_cell pad_count
  incr pad_count
  lassign [centroid [list $iterm]] x y
  move_sink $iterm [add_buffer pad_$pad_count $pad_cell $x $y [$iterm getNet]]
}

proc sink_range { iterm } {
  set values {}
  foreach sink [tree_sinks_from $iterm] {
    lappend values [dict get [clock_arrival $sink] slow]
  }
  if { [llength $values] == 0 } {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Pads that a subtree needs, as a list of clock pins and counts. Nothing is
# changed here, so that every figure of a round comes from one timing update.
# A subtree's flops and SRAM clock pins each have a window; pads go ahead of
# the subtree when its earliest pin of either kind is early and its latest of
# either kind leaves room, else one level down. Each is reported with its
# reason.
proc balance { iterm flop_window macro_window } {
  global pad_delay pad_delay_max
  set flops {}
  set macros {}
  foreach sink [tree_sinks_from $iterm] {
    set arrival [dict get [clock_arrival $sink] slow]
    if { [[[$sink getInst] getMaster] isBlock] } {
      lappend macros $arrival
    } else {
      lappend flops $arrival
    }
  }
  set early 0.0
  set late 1e9
  foreach {values window} [list $flops $flop_window $macros $macro_window] {
    if { [llength $values] > 0 } {
      set early [expr { max($early, [lindex $window 0] - [tcl::mathfunc::min {*}$values]) }]
      set late [expr { min($late, [lindex $window 1] - [tcl::mathfunc::max {*}$values]) }]
    }
  }
  if { $early <= 0.0 } {
    return {}
  }
  set room [expr { int(floor($late / $pad_delay_max)) }]
  set need [expr { int(ceil($early / $pad_delay)) }]
  if { min($room, $need) > 0 } {
    utl::report [format "pads %d ahead of %s: %.3f ns early, room for %.3f ns" [expr { min($room, $need) }] \
      [$iterm getName] $early $late]
    return [list [list $iterm [expr { min($room, $need) }]]]
  }
  set inst [$iterm getInst]
  if { ![is_tree_cell $inst] } {
    return {}
  }
  set pads {}
  foreach output [$inst getITerms] {
    if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
      foreach load [[$output getNet] getITerms] {
        if { [$load isInputSignal] } {
          lappend pads {*}[balance $load $flop_window $macro_window]
        }
      }
    }
  }
  return $pads
}

proc size_tree_cells {} {
  global sizing_cells size_ladder size_slope size_slew db
  set resized {}
  foreach pair [lsort -integer -index 1 $sizing_cells] {
    set inst [lindex $pair 0]
    set original [[$inst getMaster] getName]
    set limit [lsearch $size_ladder $original]
    if { $limit < 0 } {
      continue
    }
    set load [net_load [[$inst findITerm X] getNet]]
    foreach size [lrange $size_ladder 0 $limit] {
      if { 0.022 + [dict get $size_slope $size] * $load <= $size_slew } {
        break
      }
    }
    if { $size ne $original } {
      $inst swapMaster [$db findMaster $size]
    }
    dict incr resized "$original to [[$inst getMaster] getName]"
  }
  dict for {change count} $resized {
    utl::report "tree buffer sizes: $count $change"
  }
}

# trunk delay
# Sized for their loads, the regional trees reach their flops in well under
# the plan's 2.2 ns, and the rest of the insertion goes where launch and
# capture share it: a chain of small buffers at the clk_dac pin, ahead of the
# whole trunk, so that every gate stands late in the insertion and its
# branch is short. Its length is the most that every branch's latest sink
# allows within its window, less 0.03 ns, and no more than the latest
# branch needs. A branch that must be later still gets pads ahead of its
# gate (or its tap), each reported; pads below a gate then only balance the
# subtrees of one branch.
set chain_cell sg13g2_buf_2
set trunk_delay_count 0
proc add_trunk_delay_stage {} {
  global clock_net trunk_delay_count chain_cell core_right pin_y
  incr trunk_delay_count
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set x [expr { $core_right - 24.0 - 6.0 * $trunk_delay_count }]
  set output [add_buffer trunk_delay_$trunk_delay_count $chain_cell $x $pin_y $clock_net]
  foreach iterm $loads {
    move_sink $iterm $output
  }
}

# How much later a whole branch must be to bring its earliest flop and SRAM
# into their windows, and how much later it may be before its latest leaves
# them, at the slow corner.
proc branch_shift { name } {
  global branch leaf_window sram_window
  set flops {}
  set srams {}
  foreach sink [tree_sinks $branch($name,head)] {
    set arrival [dict get [clock_arrival $sink] slow]
    if { [[[$sink getInst] getMaster] isBlock] } {
      lappend srams $arrival
    } else {
      lappend flops $arrival
    }
  }
  set need -1e9
  set room 1e9
  foreach {values window} [list $flops $leaf_window $srams $sram_window] {
    if { [llength $values] > 0 } {
      set need [expr { max($need, [lindex $window 0] - [tcl::mathfunc::min {*}$values]) }]
      set room [expr { min($room, [lindex $window 1] - [tcl::mathfunc::max {*}$values]) }]
    }
  }
  return [list $need $room]
}

proc trunk_delay_target {} {
  global branches
  set need -1e9
  set room 1e9
  foreach name $branches {
    lassign [branch_shift $name] branch_need branch_room
    set need [expr { max($need, $branch_need) }]
    set room [expr { min($room, $branch_room) }]
  }
  return [expr { min($need, $room - 0.03) }]
}

set_propagated_clock [all_clocks]
foreach name $branches {
  if { [string match ungated_* $name] } {
    set branch($name,head) [$block findNet $branch($name,net)]
  } else {
    set branch($name,head) [[$branch($name,inst) findITerm GCLK] getNet]
  }
}
# Balance runs in two phases. First each branch is balanced on its own: its
# early subtrees get pads up to its latest flop, so that the branch spans at
# most 0.13 ns with its SRAMs 0.18 to 0.31 ns ahead of that flop. Then the
# trunk delay moves every branch as late as the latest of them allows, pads
# ahead of a gate move a branch that is still early, and the last rounds
# bring every subtree into the windows above.
proc branch_last_flop { name } {
  global branch
  set last ""
  foreach sink [tree_sinks $branch($name,head)] {
    if { ![[[$sink getInst] getMaster] isBlock] } {
      set arrival [dict get [clock_arrival $sink] slow]
      if { $last eq "" || $arrival > $last } {
        set last $arrival
      }
    }
  }
  return $last
}
set phase own
set trunk_done 0
for { set round 1 } { $round <= 14 } { incr round } {
  lappend settled_cells {*}[settle_clock_cells [unsettled_tree_cells] 0]
  detailed_placement
  estimate_parasitics -placement
  if { $round == 1 } {
    size_tree_cells
    estimate_parasitics -placement
    lassign [sink_range [[$block findInst tap_adc_rest] findITerm A]] rest_first rest_last
    set adc_low [expr { min(0.62, max(0.5, $rest_last - 0.4)) }]
    set adc_window [list $adc_low [expr { $adc_low + 0.1 }]]
    utl::report [format "clk_adc rest %.3f to %.3f ns, ADC input branch aimed at %.2f to %.2f ns" \
      $rest_first $rest_last {*}$adc_window]
  }
  if { $phase eq "windows" && !$trunk_done } {
    set trunk_done 1
    # the trunk delay: one stage to measure, then the rest at once
    foreach name $branches {
      lassign [branch_shift $name] need room
      utl::report [format "branch %-15s before the trunk delay: %.3f ns late enough for %.3f ns more" $name $need $room]
    }
    set target [trunk_delay_target]
    if { $target > 0.05 } {
      add_trunk_delay_stage
      estimate_parasitics -placement
      set stage_delay [expr { $target - [trunk_delay_target] }]
      if { $stage_delay <= 0.01 } {
        utl::error FLW 64 [format "a trunk delay stage took %.3f ns" $stage_delay]
      }
      set more [expr { int(round([trunk_delay_target] / $stage_delay)) }]
      for { set index 0 } { $index < $more } { incr index } {
        add_trunk_delay_stage
      }
      estimate_parasitics -placement
      utl::report [format "trunk delay: %d stages of %s, %.3f ns aimed, %.3f ns a stage, %.3f ns left" \
        $trunk_delay_count $chain_cell $target $stage_delay [trunk_delay_target]]
    }
  }
  set pads {}
  # pads ahead of a gate move its whole branch
  array unset headed
  if { $phase eq "windows" } {
    foreach name $branches {
      lassign [branch_shift $name] need room
      set count [expr { min(int(ceil($need / $pad_delay)), int(floor($room / $pad_delay_max))) }]
      if { $count > 0 } {
        lappend pads [list $branch($name,input) $count]
        set headed($name) 1
        utl::report [format "branch %-15s %d pad(s) ahead of its head: %.3f ns late enough for %.3f ns more" \
          $name $count $need $room]
      }
    }
  }
  foreach name $branches {
    if { [info exists headed($name)] } {
      continue
    }
    if { $phase eq "own" } {
      set last [branch_last_flop $name]
      if { $last eq "" } {
        continue
      }
      set flop_window [list [expr { $last - 0.13 }] [expr { $last + 0.005 }]]
      set macro_window [list [expr { $last - 0.31 }] [expr { $last - 0.18 }]]
    } else {
      set flop_window $leaf_window
      set macro_window $sram_window
    }
    foreach iterm [$branch($name,head) getITerms] {
      if { [$iterm isInputSignal] } {
        lappend pads {*}[balance $iterm $flop_window $macro_window]
      }
    }
  }
  # A pad on the ADC branch's short wires takes about 0.10 ns (run route-7's
  # tree stage: 0.45 to 0.55 ns for one), so room is taken at 0.12 ns there.
  set pad_delay_max 0.12
  lappend pads {*}[balance [[$block findInst tap_adc_inputs] findITerm A] $adc_window $adc_window]
  set pad_delay_max 0.17
  set added 0
  foreach pad $pads {
    lassign $pad iterm count
    for { set index 0 } { $index < $count } { incr index } {
      add_pad $iterm
    }
    incr added $count
  }
  utl::report "balance round $round ($phase): $added pad buffers"
  if { $added == 0 } {
    if { $phase eq "own" } {
      set phase windows
      continue
    }
    if { $trunk_done } {
      break
    }
  }
}

# trim
# A pad is longer than the room that some leaf clusters have left, so an early
# leaf buffer is slowed by a smaller size instead, the first that brings its
# flops into the window without pushing them past it, and without passing
# 0.15 ns of slew at them on the placement estimate: sign-off allows 150 ps
# at the typical corner, and run route-6's 12 pins at 189 ps read 0.237 ns
# at the slow corner after routing.
set trim_slew 0.15
proc sink_slew { iterm } {
  set worst 0.0
  foreach sink [tree_sinks_from $iterm] {
    set pin [sta::find_pin [$sink getName]]
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  return $worst
}
set trim_sizes {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set leaves {}
foreach name $branches {
  foreach sink [tree_sinks $branch($name,head)] {
    if { [[[$sink getInst] getMaster] isBlock] } {
      continue
    }
    foreach driver [[$sink getNet] getITerms] {
      if { [$driver isOutputSignal] && [is_tree_cell [$driver getInst]] } {
        dict set leaves [[$driver getInst] getName] [$driver getInst]
      }
    }
  }
}
set trimmed 0
dict for {name leaf} $leaves {
  set input [$leaf findITerm A]
  lassign [sink_range $input] first last
  if { $first >= [lindex $leaf_window 0] } {
    continue
  }
  set original [$leaf getMaster]
  set best $original
  foreach size [lrange $trim_sizes [expr { [lsearch $trim_sizes [$original getName]] + 1 }] end] {
    $leaf swapMaster [$db findMaster $size]
    lassign [sink_range $input] first last
    if { $last > [lindex $leaf_window 1] || [sink_slew $input] > $trim_slew } {
      break
    }
    set best [$leaf getMaster]
    if { $first >= [lindex $leaf_window 0] } {
      break
    }
  }
  $leaf swapMaster $best
  if { $best ne $original } {
    incr trimmed
  }
}
utl::report "trim: $trimmed of [dict size $leaves] leaf buffers resized"

# legalisation
detailed_placement
estimate_parasitics -placement
foreach name $branches {
  set slow {}
  set fast {}
  foreach iterm [tree_sinks $branch($name,head)] {
    set arrival [clock_arrival $iterm]
    lappend slow [dict get $arrival slow]
    lappend fast [dict get $arrival fast]
  }
  utl::report [format "branch %-15s slow %.3f to %.3f ns, fast %.3f to %.3f ns" $name \
    [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}
foreach name {tap_adc_inputs tap_adc_rest} {
  lassign [sink_range [[$block findInst $name] findITerm A]] first last
  utl::report [format "clk_adc below %-15s slow %.3f to %.3f ns" $name $first $last]
}

# The settled cells are freed again, so that later repairs may resize them.
foreach inst $settled_cells {
  $inst setPlacementStatus PLACED
}

# timing with the tree
# The constraints are read again with the tree in place, so that the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.03
detailed_placement
optimize_mirroring
global_connect
check_supplies
utl::teeStringBegin
check_placement -verbose
set messages [utl::teeStringEnd]
if { [regexp {DPL-00\d\d} $messages] } {
  utl::error FLW 62 "illegal placement after the tree"
}

write_stage 6_cts

# slack per clock
# A search frees the paths of the one before it, so each result is read
# before the next search.
estimate_parasitics -placement
set stream [open $report_dir/cts_func_timing.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner $corners {
    set line [format "%-8s %-5s" $name $corner]
    foreach side {max min} {
      set wns nan
      foreach path [find_timing_paths -path_group $name -path_delay $side -scenes $corner] {
        set wns [get_property $path slack]
      }
      set tns 0.0
      set failing 0
      foreach path [find_timing_paths -path_group $name -path_delay $side -scenes $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set tns [expr { $tns + [get_property $path slack] }]
        incr failing
      }
      append line [format "  %s wns %7.3f tns %9.3f failing %5d" \
        [expr { $side eq "max" ? "setup" : "hold" }] $wns $tns $failing]
    }
    puts $line
    puts $stream $line
  }
}
close $stream

# picture without the rails, so that the cells show
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $flow_dir/cts.png
