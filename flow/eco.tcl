source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/ways.tcl
source [file dirname [info script]]/diodes.tcl

# timing and electrical repair on the routed database, with the parasitics
# extracted from it; a second pass (ECO_IN=7_eco ECO_OUT=7_eco2) repairs what
# the first pass's routes leave
set eco_in [expr { [info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "7_route" }]
set eco_out [expr { [info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "7_eco" }]
# The last pass (ECO_FINAL=1) mends only what misses a limit by the checks'
# own figures, without the margins and the weak-driver step of the passes
# before it, and keeps the routes as they are when it finds nothing: each
# pass routes every signal net again, and that alone moved route-6's and
# route-9's last pins past the capacitance limit.
set final_pass [expr { [info exists ::env(ECO_FINAL)] && $::env(ECO_FINAL) == 1 }]
set ::clock_tree_built 1
load_stage $flow_dir/$eco_in.odb
sram_hold_margin
routing_layers
set block [ord::get_db_block]
set stream [open $report_dir/$eco_out.txt w]

# The clock pads, the pad removals and the MSB stage moves below are made
# once, by the first pass that a database meets. A pass whose routes are
# handed back (at the end) leaves them to the next, which finds no mark.
set first_pass [expr { [odb::dbBoolProperty_find $block eco_first_pass] eq "NULL" }]

proc note { text } {
  global stream
  puts $text
  puts $stream $text
  flush $stream
}

# A search frees the paths of the one before it, so each slack is read
# before the next search.
proc worst_slack { name corner side } {
  set paths [find_timing_paths -path_group $name -path_delay $side -scenes $corner -group_path_count 1 -slack_max 1e30]
  if { [llength $paths] == 0 } {
    return nan
  }
  return [get_property [lindex $paths 0] slack]
}

# Returns the worst setup and hold slack over every clock and corner. The
# reset group (recovery and removal) counts too: in run tx-route-3 the first
# pass's fanout buffers on the clk_dac reset took recovery from +0.908 to
# +0.057 ns unseen, and the last pass's routes to -0.103 ns.
proc slack_summary { tag } {
  global corners
  set worst_setup 1e30
  set worst_hold 1e30
  foreach name [concat [lmap clock [all_clocks] { get_name $clock }] asynchronous] {
    foreach corner $corners {
      set setup [worst_slack $name $corner max]
      set hold [worst_slack $name $corner min]
      note [format "%-8s %-8s %-5s setup %8.3f ns  hold %8.3f ns" $tag $name $corner $setup $hold]
      if { $setup ne "nan" } {
        set worst_setup [expr { min($worst_setup, $setup) }]
      }
      if { $hold ne "nan" } {
        set worst_hold [expr { min($worst_hold, $hold) }]
      }
    }
  }
  return [list $worst_setup $worst_hold]
}

# the extraction of the routed database at each corner (extract.tcl)
foreach corner $corners {
  read_spef -corner $corner $flow_dir/${eco_in}_$corner.spef
}
lassign [slack_summary before] before_setup before_hold

# weak drivers on failing paths
# A single-strength gate that drives a long routed net shows as one slow
# stage: in run route-5 an xor2_1 on u_pd.tap[0]'s worst path drove 76 fF
# with 1.0 ns of slew and took 0.84 ns, and the resizer could not buffer the
# net (RSZ-0075). Such drivers are found here, on the routed extraction,
# before any repair: once the repair has buffered a net, the net is timed on
# its placement estimate, which takes the straight way across an SRAM. In
# run tx-route-2 the step ran after the repair and found none, while
# fanout17421 (buf_1) drove 0.31 pF round u_taps1 with 1.95 ns of slew on
# the failing path. Every pass takes part, the last one too.
set weak_drivers {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" || [get_property $pin slew_max] < 0.35 } {
      continue
    }
    set name [get_full_name $pin]
    if { $name ni $weak_drivers } {
      lappend weak_drivers $name
      note [format "weak driver %s: %.3f ns slew, %s" $name [get_property $pin slew_max] \
        [get_property [get_cells -of_objects $pin] ref_name]]
    }
  }
}
note "weak drivers on failing setup paths: [llength $weak_drivers]"

# A buffer that the repair picks on the placement estimate can meet a wire
# three times as long once routed: repair_design's fanout17638 (buf_1) in
# run tx-route-2 drove 0.40 pF round u_taps1. The routed repair adds no
# single-strength buffer.
set_dont_use sg13g2_buf_1

# The resizer keeps the extraction for every net it leaves alone, and
# estimates a net that it or this stage changes from its placement. With no
# source named it warned EST-0027 and gave such nets wire-load models, so
# that route-20's repair started from +0.012 ns on a path that the
# extraction of its routes read at -0.223 ns.
est::set_parasitics_src placement

# repair
# Slew and capacitance first, since a long routed net shows as one slow gate,
# then setup and hold at both corners. Only new and resized cells move, each
# a site clear of its neighbours.
set start [clock seconds]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}

# each net's pins, their cells, places and masters, to find the nets that
# the repair touches
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set before [$net getName] [net_pins $net]
  }
}
set master_before [dict create]
foreach inst [$block getInsts] {
  dict set master_before [$inst getName] [[$inst getMaster] getName]
}

proc violators { check file } {
  report_check_types $check -violators -scenes slow > $file
  set stream [open $file]
  set report [read $stream]
  close $stream
  set pins {}
  foreach line [split $report \n] {
    if { [regexp {^(\S+)/(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> inst_name pin_name] } {
      lappend pins [list $inst_name $pin_name]
    }
  }
  return $pins
}

# slew on the routes
# repair_design times each net that it looks at on its placement estimate,
# so a pin that misses its slew limit only through the detour of its route
# is gone from the slew step below. In run pd3-route-5 hold20649
# (dlygate4sd3_1) drove u_capture.u_fb's A_DIN[16] through 100 fF of routed
# wire, 0.87 ns of slew against the SRAM's 0.595 ns, from the routing to
# sign-off, and no pass saw it. The pins over the limit on the routed
# extraction are therefore read here, before any repair, and mended with
# those of the slew step.
set routed_slew [violators -max_slew $report_dir/${eco_out}_slew_routed.txt]
note "pins over the slew limit on the routed extraction: [llength $routed_slew]"

# SRAM outputs near their limit
# An SRAM data output may drive 64 fF, a fifth of a cell's limit, so a
# reroute that moves a few wires can take it over. In run relayout-3
# u_capture.u_ref's A_DOUT[13] read 60.8 fF on the second pass's routes
# and 65.3 fF at sign-off after the last pass routed again, which no pass
# looked at. An SRAM output whose net passes 85% of the limit on the routed
# extraction of the slow corner gets a buffer beside the pin that takes the
# whole net. Every pass looks, the last one too.
set sram_output_limit 0.064
set near_outputs {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [get_nets -of_objects [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]
    set load [$net capacitance [sta::find_scene slow] max]
    if { $load > 0.85 * $sram_output_limit * 1e-12 } {
      lappend near_outputs $iterm
      note [format "SRAM output %s/%s: %.1f fF on its routes" [$inst getName] [[$iterm getMTerm] getName] [expr { $load * 1e15 }]]
    }
  }
}
note "SRAM outputs over 85% of their capacitance limit on the routed extraction: [llength $near_outputs]"

global_route -start_incremental
if { $final_pass } {
  repair_electrical
} else {
  repair_electrical -slew_margin 10 -cap_margin 10
}

# Drivers left over the capacitance limit get a buffer halfway between them
# and their loads, which takes the whole net and halves its wire: every cell
# of the kit has the same 300 fF limit, so a buffer beside the driver would
# only move the miss (run route-5 left 11 drivers over it, hold21327/X at
# 345 fF). Drivers left over the slew limit get a buffer beside them that
# takes the whole net. On run route-3's routed database repair_design could
# not buffer the nets that run round the west end of u_taps1 (RSZ-0075), and
# their single-strength drivers kept 3.8 to 5.6 ns of slew into the
# interpolator's adder stages.

# The net between a port and its buffer is held untouched, and so is every
# clock net: its buffers are the tree's, balanced at the tree stage. In run
# route-9 the two passes below put four buffers on the interpolator branch's
# clock nets for their capacitance (cap_7_eco_5, cap_7_eco2_6 and others),
# and its latest flops went from 2.867 ns to 3.679 ns at the slow corner.
proc touchable { net } {
  return [expr { ![$net isDoNotTouch] && [$net getSigType] ne "CLOCK" }]
}

proc try_insert_buffer { args } {
  if { [catch { insert_buffer {*}$args } message] } {
    note "no buffer: [lindex [split $message \n] 0]"
    return 0
  }
  return 1
}

# A buffer beside a driver stands at the driving pin: an SRAM's origin lies
# up to 780 um from its data pins, and a buffer there put 0.24 pF on
# u_interp.u_taps1's A_DOUT[44] in a trial of this stage.
proc pin_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The timing report prints a name without the database's escapes: a
# register bit such as u_interp.u_taps1.rdata[8]$_DFF_P_ is stored as
# rdata\[8\]. Run route-18's last pass found twelve drivers over its
# capacitance limit, eleven of them bits of a bus, and buffered none: its
# rdata[8] read 305.3 fF at sign-off, over the 300 fF limit.
proc violating_iterm { inst_name pin_name } {
  global block
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if { $inst eq "NULL" } {
    return NULL
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    return NULL
  }
  return $iterm
}

# clock nets
# A clock buffer may drive no more than 8 sinks (IHP's fanout limit, antenna
# diodes aside) and its sinks' slew must stay under 150 ps at the typical
# corner. In run route-6 the root buffer of the reg branch's tree drove 16,
# and 12 interpolator flops behind leaf buffers that the tree stage had
# slowed read 189 ps (0.237 ns at the slow corner here). A buffer over the
# fanout limit gets a twin beside it that takes the eastern half of its
# sinks; one whose sinks pass 0.17 ns at the slow corner goes up one size.
set clock_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_split 0
set clock_upsized 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] } {
      lappend sinks $iterm
    }
  }
  if { $driver eq "" } {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { [lsearch -exact $clock_sizes $master] < 0 } {
    continue
  }
  if { [llength $sinks] > 8 } {
    set by_x [lsort -real -index 1 [lmap iterm $sinks { list $iterm [lindex [pin_location $iterm] 0] }]]
    set moved [lmap pair [lrange $by_x [expr { [llength $by_x] / 2 }] end] { lindex $pair 0 }]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $moved {
      lassign [pin_location $iterm] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    incr clock_split
    set twin [odb::dbInst_create $block [$inst getMaster] clksplit_${eco_out}_$clock_split]
    $twin setLocation [ord::microns_to_dbu [expr { $sum_x / [llength $moved] }]] \
      [ord::microns_to_dbu [expr { $sum_y / [llength $moved] }]]
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block clksplit_${eco_out}_${clock_split}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $twin_net
    }
    continue
  }
  set worst 0.0
  foreach iterm $sinks {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin eq "NULL" || $pin eq "" } {
      utl::error FLW 84 "no timing pin for clock sink [[$iterm getInst] getName]"
    }
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  set index [lsearch -exact $clock_sizes $master]
  if { $worst > 0.17 && $index < [llength $clock_sizes] - 1 } {
    $inst swapMaster [[ord::get_db] findMaster [lindex $clock_sizes [expr { $index + 1 }]]]
    incr clock_upsized
  }
}
note "clock buffers split for fanout: $clock_split, upsized for slew: $clock_upsized"

# early clk_dac leaves
# The clk_dac window starts at 2.2 ns at the slow corner. In run route-13 the
# feedback region's earliest flops read 2.191 ns after routing against 2.355
# ns on the tree stage's estimate, and in that run the three ECO passes took
# up to 0.03 ns off the routed arrivals. A clock buffer that drives only
# clk_dac flops, whose earliest flop arrives before 2.26 ns here and whose latest
# leaves room for a pad (0.15 ns below 2.68 ns), gets a pad buffer ahead of
# it, as the tree stage's balance does. Only the first pass pads, so that
# the later passes repair what the pads move.
# the arrival at a clock pin at the slow corner from the edge that its rising
# edge stands for, midway between early and late, in ns, as the clock report
# takes it
proc clock_mid { pin { wanted slow } } {
  sta::find_timing
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> corner clock edge] && $corner eq $wanted } {
        set edge_time [lindex [[lindex [get_clocks $clock] 0] waveform] [expr { $edge eq "v" }]]
        lappend times [expr { [$path arrival] - $edge_time }]
      }
    }
    $paths finish
  }
  if { [llength $times] == 0 } {
    utl::error FLW 85 "no $wanted-corner clock arrival at [get_full_name $pin]"
  }
  return [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9 }]
}
set early_pads 0
if { $first_pass } {
  set early_leaves {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set flops {}
    set other 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        set master [[$iterm getInst] getMaster]
        if { [string match sg13g2_antenna* [$master getName]] } {
          continue
        }
        if { [string match sg13g2_buf_* [$master getName]] || [$master isBlock] || [$master getName] eq "sg13g2_slgcp_1" } {
          set other 1
        } else {
          lappend flops $iterm
        }
      }
    }
    if { $driver eq "" || $other || [llength $flops] == 0 } {
      continue
    }
    if { [lsearch -exact $clock_sizes [[[$driver getInst] getMaster] getName]] < 0 } {
      continue
    }
    set first 1e9
    set last -1e9
    set domain ""
    foreach iterm $flops {
      # An inverter's flop counts from the falling edge, as the clock report
      # takes it: in run tx-route-3's tree the falling MSB stage read 0.16
      # ns earlier than the leaf's input edge.
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if { [string match sg13g2_inv_* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL" } {
        foreach load [[$output getNet] getITerms] {
          if { [$load isInputSignal] && [[[$load getInst] getMaster] isSequential] } {
            set iterm $load
          }
        }
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set clocks [get_property $pin clocks]
      if { [llength $clocks] > 0 } {
        set domain [get_name [lindex $clocks 0]]
      }
      set mid [clock_mid $pin]
      set first [expr { min($first, $mid) }]
      set last [expr { max($last, $mid) }]
    }
    if { $domain eq "clk_dac" && $first < 2.26 && $last < 2.53 } {
      lappend early_leaves [list [$driver getInst] $first $last]
    }
  }
  foreach leaf $early_leaves {
    lassign $leaf inst first last
    set input [$inst findITerm A]
    lassign [pin_location $input] x y
    incr early_pads
    note [format "early leaf %s: %.3f to %.3f ns, padded" [$inst getName] $first $last]
    try_insert_buffer -buffer_cell sg13g2_buf_4 \
      -load_pins [sta::find_pin "[$inst getName]/A"] -location [list $x $y] \
      -buffer_name clkpad_${eco_out}_$early_pads -net_name clkpad_${eco_out}_${early_pads}_net
  }
}
note "early clk_dac leaves given a pad: $early_pads"

# SRAM clock pins ahead of the clk_dac window
# In run pd3-route-1 the framer SRAM, 700 um west of its gate, read 2.171 ns
# routed against the window's 2.20 ns: the tree stage's estimate of its
# branch was long. A pin before 2.24 ns on the extraction gets buf_4 pads
# beside it, each worth 0.10 to 0.14 ns at the slow corner, when its read
# path keeps the setup slack for the later clock.
set sram_pads_added 0
if { $first_pass } {
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] || [$inst findITerm A_CLK] eq "NULL" } {
      continue
    }
    set name [$inst getName]
    set clock_pin [sta::find_pin "$name/A_CLK"]
    set clock_at [clock_mid $clock_pin]
    if { $clock_at >= 2.24 } {
      continue
    }
    set read_setup [get_property [lindex [find_timing_paths -from $clock_pin -path_delay max -scenes slow -group_path_count 1] 0] slack]
    set line [format "early SRAM %s: clock %.3f ns, read setup %.3f ns" $name $clock_at $read_setup]
    # As many pads as bring the pin to 2.26 ns at 0.12 ns each, while the read
    # path keeps 0.16 ns after 0.14 ns a pad: one pad left run tx-route-3's
    # u_capture.u_fb at 2.191 ns from 2.080 ns.
    set count [expr { min(int(ceil((2.26 - $clock_at) / 0.12)), int(floor(($read_setup - 0.16) / 0.14))) }]
    if { $count < 1 } {
      note "$line: kept"
      continue
    }
    for { set index 0 } { $index < $count } { incr index } {
      incr sram_pads_added
      try_insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $clock_pin \
        -location [pin_location [$inst findITerm A_CLK]] \
        -buffer_name clkpad_sram_${eco_out}_$sram_pads_added -net_name clkpad_sram_${eco_out}_${sram_pads_added}_net
    }
    note "$line: $count pads"
  }
}
note "early SRAM clock pins given a pad: $sram_pads_added"

# SRAM clock pins behind their read data's flops
# The plan puts each SRAM's clock pin about 0.2 ns ahead of the flops that
# take its read data, since the read access (6.9 ns at the slow corner)
# fills most of the period while its inputs have over 4 ns to spare. In run
# route-14 u_interp.u_taps1's A_CLK read 2.542 ns in the clock report, level
# with the latest interpolator flops (2.375 to 2.542 ns): the tree stage's
# balance had left three pads (pad_203, pad_86, pad_87) between
# tap_interp_main and the SRAM's own root, and its read path into
# u_taps1.rdata[10] missed setup by 0.001 ns after the three passes (-0.19 ns
# before the first). An SRAM whose read path has less than 0.15 ns of setup
# slack at the slow corner loses the pad nearest its clock pin on the branch
# that clocks it alone, when its inputs keep more than 1 ns of setup slack,
# its read data more than 0.5 ns of hold at the fast corner, and its clock
# pin stays at 2.25 ns or later, inside the clk_dac window. Only the first
# pass removes pads.
set sram_pads_removed 0
if { $first_pass } {
  set late_srams {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] || [$inst findITerm A_CLK] eq "NULL" } {
      continue
    }
    set name [$inst getName]
    set clock_pin [sta::find_pin "$name/A_CLK"]
    set paths [find_timing_paths -from $clock_pin -path_delay max -scenes slow -group_path_count 1]
    if { [llength $paths] == 0 } {
      utl::error FLW 86 "no read path from $name/A_CLK at the slow corner"
    }
    set read_setup [get_property [lindex $paths 0] slack]
    if { $read_setup >= 0.15 } {
      continue
    }
    lappend late_srams $inst
  }
  foreach inst $late_srams {
    set name [$inst getName]
    set clock_pin [sta::find_pin "$name/A_CLK"]
    set read_setup [get_property [lindex [find_timing_paths -from $clock_pin -path_delay max -scenes slow -group_path_count 1] 0] slack]
    set read_hold [get_property [lindex [find_timing_paths -from $clock_pin -path_delay min -scenes fast -group_path_count 1] 0] slack]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "A_CLK" && [$iterm getNet] ne "NULL" } {
        lappend inputs [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
      }
    }
    set input_setup [get_property [lindex [find_timing_paths -to $inputs -path_delay max -scenes slow -group_path_count 1] 0] slack]
    # the pad nearest the clock pin on a branch that clocks only this SRAM
    set pad ""
    set iterm [$inst findITerm A_CLK]
    while { 1 } {
      set driver ""
      set loads 0
      foreach other [[$iterm getNet] getITerms] {
        if { [$other isOutputSignal] } {
          set driver $other
        } elseif { [$other isInputSignal] && ![string match sg13g2_antenna* [[[$other getInst] getMaster] getName]] } {
          incr loads
        }
      }
      if { $driver eq "" || $loads != 1 } {
        break
      }
      set driver_inst [$driver getInst]
      if { [regexp {^(pad|clkpad)_} [$driver_inst getName]] } {
        set pad $driver_inst
        break
      }
      set iterm [$driver_inst findITerm A]
      if { $iterm eq "NULL" } {
        break
      }
    }
    set clock_at [clock_mid $clock_pin]
    if { $pad eq "" } {
      note [format "late SRAM %s: read setup %.3f ns, clock %.3f ns, no pad on its own branch" $name $read_setup $clock_at]
      continue
    }
    set pad_delay [expr { [clock_mid [sta::find_pin "[$pad getName]/X"]] - [clock_mid [sta::find_pin "[$pad getName]/A"]] }]
    set line [format "late SRAM %s: read setup %.3f ns, read hold %.3f ns (fast), input setup %.3f ns, clock %.3f ns, pad %s of %.3f ns" \
      $name $read_setup $read_hold $input_setup $clock_at [$pad getName] $pad_delay]
    if { $input_setup < 1.0 || $read_hold < 0.5 || $clock_at - $pad_delay < 2.25 } {
      note "$line: kept"
      continue
    }
    set in_net [[$pad findITerm A] getNet]
    set out_net [[$pad findITerm X] getNet]
    foreach other [$out_net getITerms] {
      if { [$other isInputSignal] } {
        $other disconnect
        $other connect $in_net
      }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $out_net
    incr sram_pads_removed
    note "$line: removed"
  }
}
note "pads removed ahead of late SRAM clock pins: $sram_pads_removed"

# late clk_dac branches
# The tree stage balances each branch on its placement estimate, and the
# routes can make one late: in run relayout-3 pad_104 (buf_4, 0.203 ns)
# held 294 adapt flops at up to 2.726 ns at sign-off, over the clk_dac
# window's 2.70 ns. A tree pad whose sinks are all clk_dac and whose latest
# sink reads 2.64 ns or later on the extraction is removed when its earliest
# sink stays at 2.25 ns or later without it, setup into its sinks keeps 0.15
# ns past the pad's delay, hold from them stays met without its delay at
# the fast corner (the hold repair below restores the margin), and its
# driver keeps to the fanout limit of 8. Of nested candidates the one with
# fewer sinks goes, and only the first pass removes pads.
proc branch_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_antenna* $master] } {
      continue
    }
    set output ""
    if { [regexp {^sg13g2_(buf|inv)_} $master] } {
      set output [$inst findITerm [expr { [string match sg13g2_inv_* $master] ? "Y" : "X" }]]
    } elseif { $master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK" } {
      set output [$inst findITerm GCLK]
    }
    if { $output ne "" } {
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        lappend sinks {*}[branch_sinks [$output getNet]]
      }
    } elseif { [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc net_fanout { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] } {
      incr count
    }
  }
  return $count
}
set late_pads_removed 0
if { $first_pass } {
  set candidates {}
  set sink_arrivals [dict create]
  foreach inst [$block getInsts] {
    if { ![regexp {^(pad|clkpad)_} [$inst getName]] } {
      continue
    }
    set out_net [[$inst findITerm X] getNet]
    set in_net [[$inst findITerm A] getNet]
    if { $out_net eq "NULL" || $in_net eq "NULL" } {
      continue
    }
    set sinks [branch_sinks $out_net]
    if { [llength $sinks] == 0 } {
      continue
    }
    set pins [lmap iterm $sinks { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    set domains [lsort -unique [concat {*}[lmap pin $pins { lmap clock [get_property $pin clocks] { get_name $clock } }]]]
    if { $domains ne "clk_dac" } {
      continue
    }
    set arrivals {}
    foreach pin $pins {
      set name [get_full_name $pin]
      if { ![dict exists $sink_arrivals $name] } {
        dict set sink_arrivals $name [clock_mid $pin]
      }
      lappend arrivals [dict get $sink_arrivals $name]
    }
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    if { $last < 2.64 } {
      continue
    }
    set pad_in [sta::find_pin "[$inst getName]/A"]
    set pad_out [sta::find_pin "[$inst getName]/X"]
    set pad_delay [expr { [clock_mid $pad_out] - [clock_mid $pad_in] }]
    set pad_fast [expr { [clock_mid $pad_out fast] - [clock_mid $pad_in fast] }]
    set cells [lmap pin $pins { get_cells -of_objects $pin }]
    set setup 1e30
    foreach path [find_timing_paths -to $cells -path_delay max -scenes slow -group_path_count 1] {
      set setup [get_property $path slack]
    }
    set hold 1e30
    foreach path [find_timing_paths -from $pins -path_delay min -scenes fast -group_path_count 1] {
      set hold [get_property $path slack]
    }
    set fanout [expr { [net_fanout $in_net] - 1 + [net_fanout $out_net] }]
    set line [format "late branch %s: %d sinks at %.3f to %.3f ns, pad %.3f ns (fast %.3f), setup in %.3f ns, hold out %.3f ns, fanout %d" \
      [$inst getName] [llength $sinks] $first $last $pad_delay $pad_fast $setup $hold $fanout]
    if { $first - $pad_delay < 2.25 || $setup < $pad_delay + 0.15 || $hold < $pad_fast || $fanout > 8 } {
      note "$line: kept"
      continue
    }
    note "$line: a candidate"
    lappend candidates [list $inst [llength $sinks] $sinks]
  }
  set taken {}
  foreach candidate [lsort -integer -index 1 $candidates] {
    lassign $candidate inst count sinks
    set overlap 0
    foreach iterm $sinks {
      if { [dict exists $taken $iterm] } {
        set overlap 1
        break
      }
    }
    if { $overlap } {
      note "late branch [$inst getName]: left, nested with a removed pad"
      continue
    }
    foreach iterm $sinks {
      dict set taken $iterm 1
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    foreach other [$out_net getITerms] {
      if { [$other isInputSignal] } {
        $other disconnect
        $other connect $in_net
      }
    }
    note "late branch [$inst getName]: removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr late_pads_removed
  }
}
note "pads removed ahead of late clk_dac branches: $late_pads_removed"

# the clk_adc write pointer's MSB into clk_dac
# The two first stages that sample the MSB (u_adc_port.u_msb.stage1 and
# u_msb_fall.stage1) are bounded by a 1.0 ns data-path delay, of which their
# scan flop's setup takes 0.35 ns and the MSB's clock-to-output 0.47 ns at the
# slow corner. The placer put them beside the clk_dac logic that reads them,
# about 500 um from the MSB's flop, and run route-13 missed the bound by
# 0.033 ns. Each first stage, any buffer between it and the MSB's flop, and
# the inverter that clocks the falling-edge stage, move to that flop, and
# the stage's own output, half or a whole clk_dac period to the second
# stage, takes the long wire instead. The tree stage moves them there first,
# so that its balance sees them (cts.tcl), and this move takes up what
# legalisation left.
set moved_stages 0
set stage_patterns {}
if { $first_pass } {
  set stage_patterns {u_adc_port.u_msb.stage1* u_adc_port.u_msb_fall.stage1*}
}
foreach pattern $stage_patterns {
  foreach cell [get_cells $pattern] {
    set inst [sta::sta_to_db_inst $cell]
    if { [$inst findITerm D] eq "NULL" } {
      continue
    }
    set chain [list $inst]
    set iterm [$inst findITerm D]
    set source ""
    for { set depth 0 } { $depth < 4 } { incr depth } {
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if { [$other isOutputSignal] } {
          set driver $other
        }
      }
      if { $driver eq "" } {
        break
      }
      set driver_inst [$driver getInst]
      if { [string match sg13g2_buf_* [[$driver_inst getMaster] getName]] } {
        lappend chain $driver_inst
        set iterm [$driver_inst findITerm A]
        continue
      }
      set source $driver_inst
      break
    }
    if { $source eq "" } {
      continue
    }
    # the inverter that clocks a falling-edge stage, when it clocks nothing
    # else, goes with it
    set clock_net [[$inst findITerm CLK] getNet]
    set clock_driver ""
    set clock_loads 0
    foreach other [$clock_net getITerms] {
      if { [$other isOutputSignal] } {
        set clock_driver [$other getInst]
      } elseif { [$other isInputSignal] && ![string match sg13g2_antenna* [[[$other getInst] getMaster] getName]] } {
        incr clock_loads
      }
    }
    if { $clock_driver ne "" && $clock_loads == 1 && [string match sg13g2_inv_* [[$clock_driver getMaster] getName]] } {
      lappend chain $clock_driver
    }
    lassign [$source getLocation] x y
    lassign [$inst getLocation] old_x old_y
    set distance [ord::dbu_to_microns [expr { abs($x - $old_x) + abs($y - $old_y) }]]
    foreach member $chain {
      $member setPlacementStatus PLACED
      $member setLocation $x $y
    }
    incr moved_stages
    note [format "%s and %d buffers or clock inverters moved %.0f um to %s" [$inst getName] \
      [expr { [llength $chain] - 1 }] $distance [$source getName]]
    # A long move leaves the stage at the far end of its clock leaf and its
    # reset wire: in run pd3-route-1 a move of 1,000 um gave 214 ps of clock
    # slew and a reset slew of 1.43 ns. Such a stage gets a buffer of its
    # own on each, beside it.
    if { $distance > 150.0 } {
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set clock_load [lindex $chain end]
      if { ![string match sg13g2_inv_* [[$clock_load getMaster] getName]] } {
        set clock_load $inst
        set clock_pin CLK
      } else {
        set clock_pin A
      }
      try_insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [sta::find_pin "[$clock_load getName]/$clock_pin"] \
        -location $location -buffer_name leaf_msb_$moved_stages -net_name leaf_msb_${moved_stages}_net
      try_insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [sta::find_pin "[$inst getName]/RESET_B"] \
        -location $location -buffer_name reset_msb_$moved_stages -net_name reset_msb_${moved_stages}_net
      note "[$inst getName]: clock and reset buffers beside it"
    }
  }
}
note "first stages of the MSB's synchronizers moved to its flop: $moved_stages"

# beside an SRAM pin, outside the macro's keep-out on the pin's edge
proc beside_pin { macro pin_x pin_y } {
  global macro_halo
  set box [$macro getBBox]
  set halo [expr { $macro_halo + 2.0 }]
  if { $pin_y < ([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2 } {
    set y [expr { [ord::dbu_to_microns [$box yMin]] - $halo - 4.0 }]
  } else {
    set y [expr { [ord::dbu_to_microns [$box yMax]] + $halo }]
  }
  return [list $pin_x $y]
}

# SRAM read registers at their pins
# The read path leaves 0.85 ns for the wire and the clock offset, so each
# SRAM data output has its register beside the pin. In run pd3-route-4 the
# placer drew u_capture.u_ref's read registers after u_adapt into the north
# band, up to 540 um from the pins across u_taps1, and the read path missed
# setup by 0.35 ns routed. A read register whose path from its SRAM keeps
# under 0.1 ns of setup slack and that stands over 100 um from its pin moves
# beside it with the buffers between them, and gets a clock buffer of its own
# there; its own output, a whole period to its loads, takes the long wire.
# Every pass looks, since a later pass's buffers can push another such path
# under the margin.
set moved_reads 0
set read_moves {}
set sram_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst findITerm A_CLK] ne "NULL" } {
    lappend sram_clocks [sta::find_pin "[$inst getName]/A_CLK"]
  }
}
foreach path [find_timing_paths -from $sram_clocks -path_delay max -scenes slow -group_path_count 5000 \
  -endpoint_path_count 1 -slack_max 0.1] {
  set read_pin [get_property [lindex [get_property $path points] 0] pin]
  set macro [sta::sta_to_db_inst [get_cells -of_objects $read_pin]]
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set output [get_full_name $read_pin]
  set end [get_full_name [get_property $path endpoint]]
  set slash [string last / $end]
  set register [violating_iterm [string range $end 0 [expr { $slash - 1 }]] [string range $end [expr { $slash + 1 }] end]]
  set slash [string last / $output]
  set pin [violating_iterm [string range $output 0 [expr { $slash - 1 }]] [string range $output [expr { $slash + 1 }] end]]
  if { $register eq "NULL" || $pin eq "NULL" || [[$register getMTerm] getName] ne "D" } {
    continue
  }
  lappend read_moves [list $register $pin $macro]
}
foreach move $read_moves {
  lassign $move register pin macro
  set inst [$register getInst]
  set chain [list $inst]
  set iterm $register
  set reached 0
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver ""
    set loads 0
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      } elseif { [$other isInputSignal] } {
        incr loads
      }
    }
    if { $driver eq "" || $loads != 1 } {
      break
    }
    if { [$driver getInst] eq $macro } {
      set reached 1
      break
    }
    set driver_inst [$driver getInst]
    if { ![string match sg13g2_buf_* [[$driver_inst getMaster] getName]] } {
      break
    }
    lappend chain $driver_inst
    set iterm [$driver_inst findITerm A]
  }
  lassign [pin_location $pin] pin_x pin_y
  lassign [pin_location [$inst findITerm D]] old_x old_y
  set distance [expr { abs($pin_x - $old_x) + abs($pin_y - $old_y) }]
  if { !$reached || $distance <= 100.0 } {
    continue
  }
  lassign [beside_pin $macro $pin_x $pin_y] pin_x y
  foreach member $chain {
    $member setPlacementStatus PLACED
    $member setLocation [ord::microns_to_dbu $pin_x] [ord::microns_to_dbu $y]
  }
  incr moved_reads
  try_insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [sta::find_pin "[$inst getName]/CLK"] \
    -location [list $pin_x $y] -buffer_name leaf_read_${eco_out}_$moved_reads -net_name leaf_read_${eco_out}_${moved_reads}_net
  note [format "%s and %d buffers moved %.0f um to %s, with a clock buffer" [$inst getName] \
    [expr { [llength $chain] - 1 }] $distance [$pin getName]]
}
note "SRAM read registers moved to their pins: $moved_reads"
if { $first_pass } {
  odb::dbBoolProperty_create $block eco_first_pass 1
}

# Every cell of the kit has a 300 fF limit, and route-6's second pass left
# one driver at 301.5 fF after its reroute, so drivers from 270 fF on are
# treated as over it here.
set_max_capacitance [expr { $final_pass ? 0.29 : 0.27 }] [current_design]

# A driver over the limit gets a buffer halfway between it and its loads,
# which takes the whole net. Where the loads lie apart (one broadcast bit of
# u_reg_port.acc_wdata reaches tables at both ends of the die), their
# centroid can lie beside the driver and one buffer there halves nothing:
# run route-9's first pass left ten of its own halfway buffers at 0.29 to
# 0.40 pF and fanout21164 at 0.59 pF. The loads are then cut in two along their
# longer side, again and again, until each group spans at most 300 um.
proc load_centroid { loads } {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [pin_location $load] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]]
}
proc load_groups { loads } {
  set located [lmap load $loads { list $load {*}[pin_location $load] }]
  set xs [lmap entry $located { lindex $entry 1 }]
  set ys [lmap entry $located { lindex $entry 2 }]
  set span_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set span_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $loads] < 2 || $span_x + $span_y <= 300 } {
    return [list $loads]
  }
  set index [expr { $span_x >= $span_y ? 1 : 2 }]
  set sorted [lmap entry [lsort -real -index $index $located] { lindex $entry 0 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [load_groups [lrange $sorted 0 [expr { $half - 1 }]]] [load_groups [lrange $sorted $half end]]]
}

set slew_drivers 0
set cap_drivers 0
set cap_spread 0
set handled_nets {}
set cap_points [dict create straight 0 along 0 round 0]
foreach pin [violators -max_capacitance $report_dir/${eco_out}_capacitance.txt] {
  set iterm [violating_iterm {*}$pin]
  if { $iterm eq "NULL" || ![$iterm isOutputSignal] } {
    continue
  }
  set net [$iterm getNet]
  set loads {}
  foreach load [$net getITerms] {
    if { [$load isInputSignal] } {
      lappend loads $load
    }
  }
  if { [llength $loads] == 0 || ![touchable $net] } {
    continue
  }
  lassign [pin_location $iterm] driver_x driver_y
  set groups [load_groups $loads]
  lappend handled_nets [$net getName]
  if { [llength $groups] == 1 } {
    lassign [buffer_point [list $driver_x $driver_y] [load_centroid $loads]] kind location
    dict incr cap_points $kind
    incr cap_drivers
    try_insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -location $location \
      -buffer_name cap_${eco_out}_$cap_drivers -net_name cap_${eco_out}_${cap_drivers}_net
    continue
  }
  # loads spread over the die: each group that lies away from the driver
  # gets its own buffer halfway to it
  incr cap_spread
  foreach group $groups {
    lassign [load_centroid $group] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) < 100 } {
      continue
    }
    incr cap_drivers
    set pins [lmap load $group { sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]" }]
    lassign [buffer_point [list $driver_x $driver_y] [list $x $y]] kind location
    dict incr cap_points $kind
    try_insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
      -buffer_name cap_${eco_out}_$cap_drivers -net_name cap_${eco_out}_${cap_drivers}_net
  }
}
note "nets over the capacitance limit with loads spread into groups: $cap_spread"
note "drivers over the capacitance limit given a buffer halfway to their loads: $cap_drivers"
note [format "  of them straight halfway %d, halfway along a free L-shaped way %d, round a macro's end %d" \
  [dict get $cap_points straight] [dict get $cap_points along] [dict get $cap_points round]]

set sram_buffered 0
foreach iterm $near_outputs {
  set net [$iterm getNet]
  if { [$net getName] in $handled_nets || ![touchable $net] } {
    continue
  }
  set inst [$iterm getInst]
  lappend handled_nets [$net getName]
  incr sram_buffered
  try_insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
    -location [beside_pin $inst {*}[pin_location $iterm]] \
    -buffer_name sram_out_${eco_out}_$sram_buffered -net_name sram_out_${eco_out}_${sram_buffered}_net
}
note "SRAM outputs near their capacitance limit given a buffer beside the pin: $sram_buffered"

foreach pin [lsort -unique [concat $routed_slew [violators -max_slew $report_dir/${eco_out}_slew.txt]]] {
  lassign $pin inst_name pin_name
  set iterm [violating_iterm {*}$pin]
  if { $iterm eq "NULL" || [[$iterm getNet] getName] in $handled_nets || ![touchable [$iterm getNet]] } {
    continue
  }
  set inst [$iterm getInst]
  if { [$iterm isOutputSignal] } {
    set location [pin_location $iterm]
    incr slew_drivers
    lappend handled_nets [[$iterm getNet] getName]
    try_insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[$iterm getNet] getName]] -location $location \
      -buffer_name slew_${eco_out}_$slew_drivers -net_name slew_${eco_out}_${slew_drivers}_net
  } elseif { [[$inst getMaster] isBlock] } {
    # An SRAM input over its own limit (0.6 ns at the slow corner) gets a
    # buffer of its own at the pin.
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      continue
    }
    incr slew_drivers
    try_insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins "[string map {[ \\[ ] \\]} $inst_name]/$pin_name"] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name slew_${eco_out}_$slew_drivers -net_name slew_${eco_out}_${slew_drivers}_net
  }
}
# The weak drivers found on the routed extraction are strengthened: a small
# buffer becomes a buf_8, even where its net was buffered above, and any other
# gate gets a buf_8 beside it that takes its net.
set strong_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set upsized 0
set weak_buffered 0
foreach name $weak_drivers {
  set slash [string last / $name]
  set iterm [violating_iterm [string range $name 0 [expr { $slash - 1 }]] [string range $name [expr { $slash + 1 }] end]]
  if { $iterm eq "NULL" || ![touchable [$iterm getNet]] } {
    note "weak driver $name: left, untouchable"
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { [regexp {^(trunk|tap|leaf|pad)_} [$inst getName]] } {
    note "weak driver $name: left, a clock tree cell"
    continue
  }
  if { $master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} } {
    $inst swapMaster $strong_buffer
    incr upsized
    lappend handled_nets [[$iterm getNet] getName]
    note "weak driver $name: $master made sg13g2_buf_8"
  } elseif { [[$iterm getNet] getName] in $handled_nets } {
    note "weak driver $name: left, its net was buffered above"
  } else {
    incr weak_buffered
    lappend handled_nets [[$iterm getNet] getName]
    set location [pin_location $iterm]
    try_insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[$iterm getNet] getName]] -location $location \
      -buffer_name drive_${eco_out}_$weak_buffered -net_name drive_${eco_out}_${weak_buffered}_net
    note "weak driver $name: given a sg13g2_buf_8"
  }
}
note "weak drivers on failing setup paths: [llength $weak_drivers], $upsized buffers upsized, $weak_buffered gates given a buf_8"

# The names start with a letter, since the netlist writer does not escape
# a name that starts with a digit (7_eco_slew_1 broke the netlist in run
# route-5).
note "drivers and SRAM pins over the slew or capacitance limit given a buffer: $slew_drivers"
# The resizer builds a new net's tree from the incremental global routes,
# and on a second pass it can stop on a net whose routes reach only some of
# its pins (RSZ-0074, run route-5). The repair then keeps the moves made so
# far, and the stage goes on to the hold repair.
# Hold is repaired to 0.06 ns, and to 0.045 ns in the last pass, so that
# sign-off keeps the +0.041 ns of release 1.1 at the fast corner: in run
# route-19 a margin of 0.03 ns in the second pass read +0.035 ns after its
# detailed route, the last pass's margin of 0.01 ns left that, and sign-off
# measured +0.0386 ns (u_servo.start_time[16] to u_framer.resp_high[0]).
set timing_options {setup {-setup -setup_margin 0.02 -repair_tns 100} hold {-hold -hold_margin 0.06}}
if { $final_pass } {
  set timing_options {setup {-setup -repair_tns 100} hold {-hold -hold_margin 0.045}}
}
# the nets that this stage changed so far, estimated where they stand
set estimated 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  # a resized cell leaves its wires as they are
  if { ![dict exists $before $name]
    || [regsub -all {:[^ \}]*} [dict get $before $name] ""] ne [regsub -all {:[^ \}]*} [net_pins $net] ""] } {
    set sta_net [get_nets -quiet [$net getName]]
    if { [llength $sta_net] != 1 } {
      utl::error FLW 87 "no timing net for [$net getName]"
    }
    est::estimate_parasitic_net $sta_net
    incr estimated
  }
}
note "nets changed ahead of the timing repair, estimated from their placement: $estimated"
slack_summary repair
foreach {side options} $timing_options {
  if { [catch { repair_timing {*}$options } message] } {
    note "$side repair stopped: [lindex [split $message \n] 0]"
  }
}
slack_summary estimate

# diodes at the SRAMs' edges (flow/diodes.tcl) for the cells that this pass
# added or moved; legalised below with them
lassign [macro_pin_diodes $eco_out 0] diodes_added macro_pins gate_pins tied
note "diodes at the SRAMs' edges: $diodes_added added for $macro_pins SRAM inputs ($tied tied beside their tie cell) and $gate_pins gate inputs"

# A cell that the repair resized keeps its place and its lock, so a larger
# one overlaps its neighbour. In run route-3 and on the first try of this
# stage such overlaps left five to seven Metal1 spacing and short markers
# that no routing iteration removed. Resized cells are freed for
# legalisation with the new ones.
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $master_before $name] && [dict get $master_before $name] ne [[$inst getMaster] getName] } {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
note "repair: $resized cells resized"
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
global_connect
check_supplies
utl::teeStringBegin
check_placement -verbose
set messages [utl::teeStringEnd]
if { [regexp {DPL-00\d\d} $messages] } {
  utl::error FLW 83 "illegal placement after the repair"
}
lassign [macro_pin_diodes_check] farthest missing first
note "diodes at the SRAMs' edges after legalisation: farthest $farthest um; $missing pins without one in reach $first"

set changed 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [net_pins $net] } {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
global_route -end_incremental
note "repair: $changed nets changed, [expr { [clock seconds] - $start }] s"
# The hold repair can take a net's wire away and leave its pins as they
# were. In run release-2.1-pd3 the last pass counted no change, kept the
# routes and handed on u_interp.u_taps0.din_q[16] without a wire, which the
# finish stage then found unrouted. Such a pass routes again.
if { $final_pass && $changed == 0 && ![design_is_routed -verbose] } {
  note "nets left without a wire by the repair: the routes are made again"
} elseif { $final_pass && $changed == 0 } {
  note "nothing changed: the routes stand as they are"
  slack_summary routed
  check_supplies
  close $stream
  write_stage $eco_out
  # the stage ends here (a return at the top of a script is an error:
  # run route-17's last pass stopped on it, with nothing to change)
  exit
}

# detailed route
# Every signal wire is routed again over the updated guides, as in the
# routing stage. In run route-3 an incremental route of the changed nets
# left five Metal1 and Metal2 violations where new and resized cells met
# the fixed wires of their neighbours, through three rounds of moves and
# reroutes of the nets at the markers.
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

proc route_detail { pass } {
  global report_dir eco_out
  set start [clock seconds]
  utl::teeStringBegin
  detailed_route -output_drc $report_dir/${eco_out}_drc.rpt -verbose 1
  set messages [utl::teeStringEnd]
  set violations -1
  foreach {match count} [regexp -all -inline -line {Number of violations = (\d+)} $messages] {
    set violations $count
  }
  if { $violations < 0 } {
    utl::error FLW 81 "no violation count in the detailed route log"
  }
  note "detailed route $pass: $violations violations, [expr { [clock seconds] - $start }] s"
  return $violations
}
set violations [route_detail 1]

# antennas, at most two more rounds
set antennas [check_antennas -report_file $report_dir/${eco_out}_antennas.rpt]
note "antenna violations after detailed route 1: $antennas nets"
set round 1
while { $antennas > 0 && $round < 3 } {
  incr round
  set port_nets [free_port_nets]
  repair_antennas
  hold_port_nets $port_nets
  global_connect
  set violations [route_detail $round]
  set antennas [check_antennas -report_file $report_dir/${eco_out}_antennas.rpt]
  note "antenna violations after detailed route $round: $antennas nets"
}
check_supplies

# the ECO database replaces the routed one only when it is clean
if { $violations != 0 || $antennas != 0 } {
  close $stream
  write_stage ${eco_out}_partial
  utl::error FLW 80 "ECO left $violations route violations and $antennas antenna nets"
}
file delete $flow_dir/${eco_out}_partial.odb

# routed judgement
# The estimate takes the straight way across an SRAM, and in run tx-route-2
# a pass that read -0.036 ns on it left -2.701 ns once routed. So each pass
# is timed on the extraction of its own routes, made in a session of its own
# as for the next stage, and is handed on only when it leaves no larger setup
# miss than at its start and adds no hold miss. Otherwise its input is handed
# on unchanged. Setup that stays met counts as no miss: run tx-route-3's
# first pass went from +0.186 to +0.113 ns while it mended hold from -0.023
# ns, and a rule on the slack itself handed its input on with the hold miss.
write_stage ${eco_out}_routed
set ::env(STAGE) ${eco_out}_routed
exec openroad -exit -no_init -threads [ord::thread_count] [file dirname [info script]]/extract.tcl \
  > $flow_dir/logs/${eco_out}_routed_extract.log 2>@1
foreach corner $corners {
  read_spef -corner $corner $flow_dir/${eco_out}_routed_$corner.spef
}
lassign [slack_summary routed] routed_setup routed_hold
set setup_kept [expr { round($routed_setup * 1000) >= round(min($before_setup, 0.0) * 1000) }]
set hold_kept [expr { $routed_hold >= 0 || round($routed_hold * 1000) >= round($before_hold * 1000) }]
if { $setup_kept && $hold_kept } {
  file rename -force $flow_dir/${eco_out}_routed.odb $flow_dir/$eco_out.odb
  note [format "handed on: routed setup %.3f ns from %.3f ns at the start, hold %.3f ns from %.3f ns" \
    $routed_setup $before_setup $routed_hold $before_hold]
} else {
  file copy -force $flow_dir/$eco_in.odb $flow_dir/$eco_out.odb
  file delete $flow_dir/${eco_out}_routed.odb
  note [format "input handed on: routed setup %.3f ns from %.3f ns at the start, hold %.3f ns from %.3f ns" \
    $routed_setup $before_setup $routed_hold $before_hold]
}
foreach suffix {"" _slow _fast} {
  file delete $flow_dir/${eco_out}_routed$suffix.spef
}
close $stream
