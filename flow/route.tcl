source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/ways.tcl
source [file dirname [info script]]/diodes.tcl

set ::clock_tree_built 1
load_stage $flow_dir/6_cts.odb
sram_hold_margin
set block [ord::get_db_block]
set stream [open $report_dir/route.txt w]

proc note { text } {
  global stream
  puts $text
  puts $stream $text
  flush $stream
}

proc elapsed { start } {
  return [expr { [clock seconds] - $start }]
}

routing_layers

# clock wiring rules
# The tree builder gives its root nets a rule of double width and spacing.
# When the global router meets overflow, it takes the rules off one net at a
# time, each followed by a hundred rerouting iterations (run route-3a). The
# clock nets are routed on the default rule instead.
set ndr_nets 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
note "clock nets taken off their wiring rule: $ndr_nets"

# global route
proc global_route_overflow { tag } {
  global report_dir
  utl::teeStringBegin
  global_route -congestion_iterations 100 -verbose -allow_congestion \
    -congestion_report_file $report_dir/route_congestion_$tag.rpt
  set messages [utl::teeStringEnd]
  if { ![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $messages -> horizontal vertical overflow] } {
    utl::error FLW 50 "no overflow total in the global route report"
  }
  return [list $overflow $horizontal $vertical $messages]
}

# antenna diodes at the SRAMs' edges (flow/diodes.tcl), ahead of the first
# global route, so that the routes reach them; the repair on the global
# routes below adds cells, and the step runs again after it
proc place_macro_pin_diodes { tag } {
  lassign [macro_pin_diodes $tag 1] added macro_pins gate_pins tied
  detailed_placement
  macro_pin_diodes_unlock
  global_connect
  check_supplies
  utl::teeStringBegin
  check_placement -verbose
  set messages [utl::teeStringEnd]
  if { [regexp {DPL-00\d\d} $messages] } {
    utl::error FLW 94 "illegal placement after the diodes at the SRAMs' edges"
  }
  lassign [macro_pin_diodes_check] farthest missing first
  note "diodes at the SRAMs' edges ($tag): $added added for $macro_pins SRAM inputs ($tied tied beside their tie cell) and $gate_pins gate inputs; farthest $farthest um; $missing pins without one in reach $first"
}
place_macro_pin_diodes route

set start [clock seconds]
pin_access
lassign [global_route_overflow first] overflow horizontal vertical messages
note "global route: overflow $overflow (most in a cell $horizontal horizontal, $vertical vertical), [elapsed $start] s"

# Ways round the SRAMs
# The SRAMs of the east column reach the core's east edge, and the router
# widens a net's search box only a little in each congestion iteration, so a
# connection with a macro on both of its L-shaped ways can stay over
# capacity however long the router runs (flow/ways.tcl). Two mends follow a
# first global route that leaves overflow, and the design is routed again.
#
# First, a repair buffer that placement put beside a load on the far side of
# a macro column from its own loads moves to its input driver's corner,
# where it has a free way to them (run relayout-1-pd3: three such nets
# across u_ref and u_taps1; moving only those three left two others of the
# same kind over capacity in run relayout-2-pd3, so every such buffer moves;
# run relayout-3-pd3 judged the way from the driver's centre, which left one
# buffer behind a flop's width from the way round).
#
# Second, on each net that the congestion report names, the loads that a
# macro cuts off from the driver on both L-shaped ways get a buffer beside
# the crossed macro's end, from where the driver and they have free ways.
# In run relayout-5-pd3 the first route left 216 overflow on eight nets of
# other kinds (an inverter in the interpolator channel driving a gate in the
# capture channel, an xnor2 below u_taps1 driving a gate above it), which
# the first mend does not reach, and 108 after it. The congestion report
# names only the nets that meet an overflowing cell, so this repeats up to
# three times on the report of each new route.
proc inst_centre_um { inst } {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc move_cut_off_buffers {} {
  global block
  set boxes [macro_boxes_um]
  set moved 0
  foreach driver [$block getInsts] {
    if { ![string match sg13g2_buf_* [[$driver getMaster] getName]] || [$driver getPlacementStatus] in {FIRM LOCKED COVER} } {
      continue
    }
    set input ""
    set output ""
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set input [$iterm getNet]
      } elseif { [$iterm isOutputSignal] } {
        set output [$iterm getNet]
      }
    }
    if { $input eq "" || $input eq "NULL" || $output eq "" || $output eq "NULL" || [$output getSigType] ne "SIGNAL" } {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [inst_centre_um [$iterm getInst]]
      }
    }
    set source ""
    foreach iterm [$input getITerms] {
      if { [$iterm isOutputSignal] } {
        set source [$iterm getInst]
      }
    }
    if { [llength $loads] == 0 || $source eq "" || [[$source getMaster] isBlock] } {
      continue
    }
    lassign [$source getLocation] x y
    set here [inst_centre_um $driver]
    set there [list [ord::dbu_to_microns [expr { $x + [[$driver getMaster] getWidth] / 2 }]] \
      [ord::dbu_to_microns [expr { $y + [[$driver getMaster] getHeight] / 2 }]]]
    set blocked_here 1
    set blocked_there 0
    foreach load $loads {
      set blocked_here [expr { $blocked_here && [llength [free_ways $boxes $here $load]] == 0 }]
      set blocked_there [expr { $blocked_there || [llength [free_ways $boxes $there $load]] == 0 }]
    }
    if { !$blocked_here || $blocked_there } {
      continue
    }
    note "  [$driver getName] moved from [join [$driver getLocation] {, }] to $x, $y beside [$source getName]"
    $driver setLocation $x $y
    incr moved
  }
  note "buffers moved beside their drivers: $moved"
  return $moved
}

proc iterm_um { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    return [inst_centre_um [$iterm getInst]]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc buffer_cut_off_loads { report round } {
  global block
  set boxes [macro_boxes_um]
  set names {}
  set stream [open $report]
  foreach {match name} [regexp -all -inline {srcs: net:(\S+)} [read $stream]] {
    lappend names $name
  }
  close $stream
  set added 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 52 "net $name of the congestion report not found"
    }
    if { [$net getSigType] ne "SIGNAL" } {
      note "  $name: [$net getSigType] net left as it is"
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
    if { $driver eq "" } {
      note "  $name: no driving cell, left as it is"
      continue
    }
    set from [iterm_um $driver]
    set cut {}
    foreach load $loads {
      if { [llength [free_ways $boxes $from [iterm_um $load]]] == 0 } {
        lappend cut $load
      }
    }
    if { [llength $cut] == 0 } {
      note "  $name: every load has a free way from its driver, left as it is"
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $cut {
      lassign [iterm_um $load] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set centroid [list [expr { $sum_x / [llength $cut] }] [expr { $sum_y / [llength $cut] }]]
    lassign [buffer_point $from $centroid] kind point
    if { $kind ne "round" } {
      note "  $name: no way round a macro from [join $from {, }] to [join $centroid {, }], left as it is"
      continue
    }
    incr added
    set pins [lmap load $cut { sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]" }]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $point \
      -buffer_name route_round_${round}_$added -net_name route_round_${round}_${added}_net
    note [format "  %s: %d loads cut off from %s get route_round_%d_%d at %.1f, %.1f um" \
      $name [llength $cut] [[[$driver getInst] getMaster] getName] $round $added {*}$point]
  }
  note "nets of the congestion report given a buffer round a macro: $added"
  return $added
}

if { $overflow > 0 } {
  set report $report_dir/route_congestion_first.rpt
  if { [move_cut_off_buffers] > 0 } {
    detailed_placement
    set start [clock seconds]
    lassign [global_route_overflow second] overflow horizontal vertical messages
    note "global route again: overflow $overflow (most in a cell $horizontal horizontal, $vertical vertical), [elapsed $start] s"
    set report $report_dir/route_congestion_second.rpt
  }
  set round 0
  while { $overflow > 0 && $round < 3 } {
    incr round
    if { [buffer_cut_off_loads $report $round] == 0 } {
      break
    }
    detailed_placement
    set start [clock seconds]
    lassign [global_route_overflow round$round] overflow horizontal vertical messages
    note "global route after round $round: overflow $overflow (most in a cell $horizontal horizontal, $vertical vertical), [elapsed $start] s"
    set report $report_dir/route_congestion_round$round.rpt
  }
}
if { $overflow > 0 } {
  utl::error FLW 51 "global route left $overflow overflow"
}
foreach line [regexp -all -inline -line {^(?:Metal\d|Total)\s+\d+\s+\d+.*$} $messages] {
  note "  $line"
}

# timing on the global routes
proc route_timing { tag } {
  global corners
  estimate_parasitics -global_routing
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner $corners {
      set paths [find_timing_paths -path_group $name -path_delay max -scenes $corner -group_path_count 1 -slack_max 1e30]
      set setup [expr { [llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none" }]
      set paths [find_timing_paths -path_group $name -path_delay min -scenes $corner -group_path_count 1 -slack_max 1e30]
      set hold [expr { [llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none" }]
      note [format "%-6s timing %-8s %-5s setup %8s ns  hold %8s ns" $tag $name $corner $setup $hold]
    }
  }
}
route_timing global

# repair on the global routes
# Placement saw each net at its Steiner length; the global routes show the
# ways round the SRAMs. Slew, capacitance and fanout are repaired first, then
# setup and hold at both corners, each followed by legalisation and a global
# route of the nets that moved (run route-2 had 101 setup and 33 hold misses
# and 75 capacitance misses after extraction, none repaired before routing).
set start [clock seconds]
proc legalise_and_route {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}
# Margins: on long nets the extraction of run route-3 read up to 1.7 times
# the global-route estimate's capacitance at the 95th percentile (coupling
# in bundles), so a net is buffered once its estimate passes 60% of a limit.
repair_electrical -slew_margin 30 -cap_margin 40
legalise_and_route
estimate_parasitics -global_routing

# magnitude registers' margin
# At inbound_tx_pd3 the comparison cone into u_pd's magnitude registers
# runs round u_taps1's west end in the bundle between the interpolator and
# capture channels, and its extraction read 0.47 to 1.17 ns worse than the
# repaired global routes (runs relayout-5-pd3, relayout-6-pd3 and a trial
# that held the cone west of the macro). Its setup is therefore repaired
# here against 1 ns more uncertainty, taken off again before the hold repair.
set magnitude_margin 1.0
set magnitude_clock_pins {}
if { $::env(LEVEL) eq "inbound_tx_pd3" } {
  set magnitude_clock_pins [get_pins u_pd.mag_*/CLK]
  if { [llength $magnitude_clock_pins] != 31 } {
    utl::error FLW 56 "magnitude margin: [llength $magnitude_clock_pins] register clock pins found, expected 31"
  }
  set clock_uncertainty {}
  foreach sdc $::env(SDC_FILES) {
    set file [open $sdc]
    regexp -line {^set_clock_uncertainty -setup ([0-9.]+) \[get_clocks clk_dac\]} [read $file] match clock_uncertainty
    close $file
  }
  if { $clock_uncertainty eq "" } {
    utl::error FLW 57 "magnitude margin: no setup uncertainty for clk_dac in $::env(SDC_FILES)"
  }
  set_clock_uncertainty -setup [expr { $clock_uncertainty + $magnitude_margin }] $magnitude_clock_pins
  note [format "magnitude registers repaired with %.3f ns of setup uncertainty" [expr { $clock_uncertainty + $magnitude_margin }]]
}
repair_timing -setup -repair_tns 100
if { [llength $magnitude_clock_pins] > 0 } {
  unset_clock_uncertainty -setup $magnitude_clock_pins
}
repair_timing -hold -hold_margin 0.05
legalise_and_route
global_connect
check_supplies
utl::teeStringBegin
check_placement -verbose
set messages [utl::teeStringEnd]
if { [regexp {DPL-00\d\d} $messages] } {
  utl::error FLW 55 "illegal placement after repair on the global routes"
}
note "repair on global routes: [elapsed $start] s"
route_timing repair

# diodes at the SRAMs' edges for the cells that the repair added or moved
global_route -start_incremental
place_macro_pin_diodes route_repair
global_route -end_incremental

# antenna repair on the guides
# Diodes go in before detailed routing, so the router wires them in its
# first pass rather than in a second full run.
set start [clock seconds]
set diode_master sg13g2_antennanp
set diodes_before [llength [get_cells -quiet -filter "ref_name == $diode_master" *]]
set port_nets [free_port_nets]
repair_antennas $diode_master -iterations 5 -ratio_margin 30
hold_port_nets $port_nets
global_connect
check_supplies
utl::teeStringBegin
check_placement -verbose
set messages [utl::teeStringEnd]
if { [regexp {DPL-00\d\d} $messages] } {
  utl::error FLW 52 "illegal placement after antenna repair"
}
set diodes [expr { [llength [get_cells -quiet -filter "ref_name == $diode_master" *]] - $diodes_before }]
note "antenna repair on global routes: $diodes diodes, [elapsed $start] s"

# detailed route
proc route_detail { pass } {
  global report_dir
  set start [clock seconds]
  utl::teeStringBegin
  detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/route_maze.log -verbose 1
  set messages [utl::teeStringEnd]
  set violations -1
  foreach {match count} [regexp -all -inline -line {Number of violations = (\d+)} $messages] {
    set violations $count
  }
  if { $violations < 0 } {
    utl::error FLW 53 "no violation count in the detailed route log"
  }
  note "detailed route $pass: $violations violations, [elapsed $start] s"
  return [list $violations $messages]
}
lassign [route_detail 1] violations routing
write_stage 7_route_partial

# antennas left by detailed routing
# Each round reruns the router, so at most three rounds are taken: in run
# relayout-9 two rounds left one net (a gain SRAM's write-data flop, 250.6 on
# Metal3 against 200) after 30 and 2.
set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
note "antenna violations after detailed route 1: $antennas nets"
set round 1
while { $antennas > 0 && $round < 4 } {
  incr round
  set port_nets [free_port_nets]
  repair_antennas
  hold_port_nets $port_nets
  global_connect
  lassign [route_detail $round] violations routing
  set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
  note "antenna violations after detailed route $round: $antennas nets"
}
set diodes [expr { [llength [get_cells -quiet -filter "ref_name == $diode_master" *]] - $diodes_before }]
note "antenna diodes inserted in all: $diodes"

# wire length and vias
set summary [string range $routing [string last "Complete detail routing" $routing] end]
foreach line [regexp -all -inline -line {^Total (?:wire length|number of vias).*$} $summary] {
  note "  [string trim $line]"
}

# A database that misses either target stays as 7_route_partial, so that
# make never takes it for a routed stage.
check_supplies
close $stream
if { $violations > 0 || $antennas > 0 } {
  utl::error FLW 54 "routing left $violations violations and $antennas antenna nets"
}
write_stage 7_route
file delete $flow_dir/7_route_partial.odb
