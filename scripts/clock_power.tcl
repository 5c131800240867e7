# Clock network estimate on a database of the tree stage or later: power of
# the clock network at the typical corner, the tree's cells by size, pads,
# clock wire, the enable slack at each clock gate and the worst setup
# endpoints. It makes trial trees comparable before routing; the figure that
# counts is sign-off's clock_power_mw on the final netlist.
#
# Environment: CLOCK_DB (database), SDC_FILES, FLOW_DIR; optional
# CLOCK_SPEF_TYP and CLOCK_SPEF_SLOW (extracted parasitics of each corner,
# else the placement estimate with the flow's calibrated wire model) and
# CLOCK_DUTY
# (a file of lines "region factor": the share of clock edges that reach each
# region under the workload, which scales that region's power below its
# gate; without it every gate is taken as always on).
#
# Power: OpenSTA's report at the typical corner (1.20 V, 25 C), clock at its
# SDC period with two transitions a cycle, every clock gate open. The
# clock network is every buffer, inverter and clock gate that drives a clock
# net, as sign-off's clock group counts it; a flop's clock pin adds to the
# power of the net that drives it.
source flow/common.tcl

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners typ slow
read_liberty -corner typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner slow $stdcell_lib(slow)
foreach master $sram_masters {
  read_liberty -corner typ $sram_dir/lib/${master}_typ_1p20V_25C.lib
  read_liberty -corner slow $sram_dir/lib/${master}_$sram_lib_suffix(slow).lib
}
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_timing_derate -early $derate_early -cell_delay
set_timing_derate -late $derate_late -cell_delay
set_timing_derate -early $derate_early -net_delay
set_timing_derate -late $derate_late -net_delay
source $platform_dir/setRC.tcl
foreach {layer ohms} $via_ohms {
  set_layer_rc -via $layer -resistance [expr { $ohms * 1e-3 }]
}
# the flow's calibrated model; the slow corner scales capacitance by 1.12
foreach {corner scale} {typ 1.0 slow 1.12} {
  foreach {layer capacitance} $layer_capacitance {
    set_layer_rc -layer $layer -corner $corner -resistance $wire_resistance \
      -capacitance [expr { $capacitance * $scale }]
  }
  set_wire_rc -signal -corner $corner -resistance $signal_resistance -capacitance [expr { $signal_capacitance * $scale }]
  set_wire_rc -clock -corner $corner -resistance 0.8e-3 -capacitance [expr { 0.18e-3 * $scale }]
}
set_propagated_clock [all_clocks]
if { [info exists ::env(CLOCK_SPEF_TYP)] && $::env(CLOCK_SPEF_TYP) ne "" } {
  foreach corner {typ slow} {
    set file $::env(CLOCK_SPEF_[string toupper $corner])
    if { ![file readable $file] } {
      utl::error FLW 92 "no SPEF $file for the $corner corner"
    }
    read_spef -corner $corner $file
  }
  set parasitics "extracted: typical [file tail $::env(CLOCK_SPEF_TYP)], slow [file tail $::env(CLOCK_SPEF_SLOW)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wire 0.8 ohm and 0.18 fF a um (typical)"
}

proc is_tree_cell { inst } {
  set master [$inst getMaster]
  set name [$master getName]
  return [expr { ![$master isBlock] && [regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate|clkbuf|clkinv)} $name] }]
}

# tree cells below each clock port, with the region (clock gate) above them
set region_of {}
set tree_cells {}
set gates {}
proc walk { net region } {
  global region_of tree_cells gates
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![is_tree_cell $inst] || [dict exists $region_of [$inst getName]] } {
      continue
    }
    set below $region
    if { [regexp {slgcp|lgcp} [[$inst getMaster] getName]] } {
      if { [$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK] } {
        continue
      }
      set name [string map {\\ ""} [$inst getName]]
      if { [regexp {tap\[(\d+)\]} $name -> index] } {
        set below tap$index
      } elseif { [regexp {_(framer|interp|capture|adapt|fb|reg)\M} $name -> unit] } {
        set below $unit
      } else {
        set below gated
      }
      lappend gates [list $below $inst]
    }
    dict set region_of [$inst getName] $region
    lappend tree_cells [list $inst $region $below]
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        walk [$output getNet] $below
      }
    }
  }
}
foreach port {clk_dac clk_adc clk_bb} {
  walk [$block findNet $port] "${port}_trunk"
}

# duty of each region under the workload
set duty {}
set duty_source "every gate open"
if { [info exists ::env(CLOCK_DUTY)] && $::env(CLOCK_DUTY) ne "" } {
  set stream [open $::env(CLOCK_DUTY)]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    if { ![regexp {^\s*(\S+)\s+([0-9.]+)\s*$} $line -> region factor] } {
      utl::error FLW 90 "unread line in $::env(CLOCK_DUTY): $line"
    }
    dict set duty $region $factor
  }
  close $stream
  set duty_source "workload duty per region from [file tail $::env(CLOCK_DUTY)]"
}

# power per cell; a cell's share is its own region's (a gate is counted in
# the region above it, as its clock pin toggles with that region)
set total 0.0
set by_region {}
set sizes {}
set pads 0
set dummies 0
foreach entry $tree_cells {
  lassign $entry inst region below
  set power [sta::instance_power [sta::find_instance [$inst getName]] [sta::find_scene typ]]
  lassign $power internal switching leakage all
  set factor 1.0
  if { [dict exists $duty $below] } {
    set factor [dict get $duty $below]
  } elseif { [dict size $duty] > 0 && ![string match *_trunk $below] } {
    utl::error FLW 91 "no duty for region $below"
  }
  set dynamic [expr { ($internal + $switching) * $factor + $leakage }]
  set total [expr { $total + $dynamic }]
  dict set by_region $below [expr { [expr { [dict exists $by_region $below] ? [dict get $by_region $below] : 0.0 }] + $dynamic }]
  dict incr sizes [[$inst getMaster] getName]
  if { [string match pad_* [$inst getName]] } {
    incr pads
  }
  set driven 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set driven 1
    }
  }
  if { !$driven } {
    incr dummies
  }
}

# clock wire: routed length where the net has wires (the router's own
# report, in one call), else the half perimeter of its pins
set dbu_per_um [expr { double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
set routed 0.0
set estimated 0.0
set clock_nets 0
set routed_nets {}
set unmeasured {}
foreach entry $tree_cells {
  lassign $entry inst
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
      continue
    }
    set net [$output getNet]
    incr clock_nets
    if { [$net getWire] ne "NULL" } {
      lappend routed_nets [$net getName]
    } else {
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if { $ok } {
          lappend xs $x
          lappend ys $y
        }
      }
      if { [llength $xs] > 1 } {
        set estimated [expr { $estimated + ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu_per_um }]
      }
    }
  }
}
if { [llength $routed_nets] > 0 } {
  set length_file [file join [file dirname $::env(CLOCK_DB)] clock_power_wires.csv]
  file delete $length_file
  report_wire_length -net $routed_nets -detailed_route -file $length_file
  set stream [open $length_file]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  if { [lindex $lines 0 2] ne "total_wl" } {
    utl::error FLW 97 "$length_file: unread header [lindex $lines 0]"
  }
  set length_of {}
  foreach line [lrange $lines 1 end] {
    dict set length_of [string map {\\ ""} [lindex [split $line] 1]] [lindex [split $line] 2]
  }
  foreach original [lsort -unique $routed_nets] {
    set name [string map {\\ ""} $original]
    if { ![dict exists $length_of $name] } {
      # The router's report takes no escaped name, as those of the clock
      # gates' outputs: such nets are named and left out of the figure.
      lappend unmeasured $name
      continue
    }
    set routed [expr { $routed + [dict get $length_of $name] }]
  }
}

# Against sign-off's own per-instance power (power/instances.tsv of a
# sign-off run on this database), each region's workload share: the ratio of
# sign-off's power of its tree cells to this estimate's with every gate open.
# CLOCK_DUTY_OUT receives them as a CLOCK_DUTY file for trial databases.
set measured {}
if { [info exists ::env(CLOCK_INSTANCE_POWER)] && $::env(CLOCK_INSTANCE_POWER) ne "" } {
  set signoff_power {}
  set stream [open $::env(CLOCK_INSTANCE_POWER)]
  gets $stream header
  if { [lrange [split $header "\t"] 0 5] ne {instance cell internal_w switching_w leakage_w total_w} } {
    utl::error FLW 95 "unread header in $::env(CLOCK_INSTANCE_POWER): $header"
  }
  while { [gets $stream line] >= 0 } {
    set fields [split $line "\t"]
    dict set signoff_power [lindex $fields 0] [lindex $fields 5]
  }
  close $stream
  set full {}
  foreach entry $tree_cells {
    lassign $entry inst region below
    set name [string map {\\ ""} [$inst getName]]
    if { ![dict exists $signoff_power $name] } {
      utl::error FLW 96 "tree cell $name is not in $::env(CLOCK_INSTANCE_POWER)"
    }
    lassign [sta::instance_power [sta::find_instance [$inst getName]] [sta::find_scene typ]] internal switching leakage
    dict set full $below [expr { [expr { [dict exists $full $below] ? [dict get $full $below] : 0.0 }] + $internal + $switching + $leakage }]
    dict set measured $below [expr { [expr { [dict exists $measured $below] ? [dict get $measured $below] : 0.0 }] + [dict get $signoff_power $name] }]
  }
  set total_measured 0.0
  if { [info exists ::env(CLOCK_DUTY_OUT)] } {
    set out [open $::env(CLOCK_DUTY_OUT) w]
    puts $out "# region and sign-off's workload power of its tree cells over this estimate with every gate open"
    puts $out "# (scripts/clock_power.tcl on [file tail $::env(CLOCK_DB)] against [file tail $::env(CLOCK_INSTANCE_POWER)])"
  }
  foreach region [lsort [dict keys $full]] {
    set ratio [expr { [dict get $measured $region] / [dict get $full $region] }]
    set total_measured [expr { $total_measured + [dict get $measured $region] }]
    puts [format "workload share %-16s %.3f (sign-off %.3f mW, estimate %.3f mW)" $region $ratio \
      [expr { [dict get $measured $region] * 1e3 }] [expr { [dict get $full $region] * 1e3 }]]
    if { [info exists out] } {
      puts $out [format "%s %.4f" $region $ratio]
    }
  }
  puts [format "sign-off's power of these tree cells: %.3f mW" [expr { $total_measured * 1e3 }]]
  if { [info exists out] } {
    close $out
  }
}

puts "clock power estimate for [file tail $::env(CLOCK_DB)]"
puts "parasitics $parasitics; $duty_source"
puts [format "clock network power %.3f mW (typical corner)" [expr { $total * 1e3 }]]
foreach region [lsort [dict keys $by_region]] {
  puts [format "  %-16s %7.3f mW" $region [expr { [dict get $by_region $region] * 1e3 }]]
}
puts [format "tree cells %d, pads %d, dummy loads (no output net) %d" [llength $tree_cells] $pads $dummies]
foreach size [lsort [dict keys $sizes]] {
  puts [format "  %-16s %5d" $size [dict get $sizes $size]]
}
puts [format "clock wire %.0f um routed, %.0f um half perimeter on unrouted nets, %d nets" \
  $routed $estimated $clock_nets]
if { [llength $unmeasured] > 0 } {
  puts "  routed length not read (the router's report takes no escaped name): [llength $unmeasured] nets, [join $unmeasured {, }]"
}

# enable slack at each gate: the setup check at its GATE pin, slow corner
puts "enable setup slack at each clock gate, slow corner"
foreach entry [lsort -index 0 $gates] {
  lassign $entry region inst
  set name [string map {\\ ""} [$inst getName]]
  set path [lindex [find_timing_paths -to [sta::find_pin "[$inst getName]/GATE"] -path_delay max -scenes slow] 0]
  if { $path eq "" } {
    utl::error FLW 93 "no setup path to $name/GATE"
  }
  puts [format "  %-10s %-28s slack %7.3f ns" $region $name [get_property $path slack]]
}

# worst setup endpoints, slow corner; a search frees the paths of the one
# before it, so every figure is read before the worst path is reported
puts "worst setup endpoints, slow corner"
set worst ""
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "  %7.3f ns  %s" [get_property $path slack] $endpoint]
  if { $worst eq "" } {
    set worst $endpoint
  }
}
# the worst clk_dac path with its clock reconvergence
set path [lindex [find_timing_paths -path_group clk_dac -path_delay max -scenes slow] 0]
if { $path eq "" } {
  utl::error FLW 94 "no clk_dac setup path"
}
puts [format "worst clk_dac setup path: %.3f ns to %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
report_checks -path_group clk_dac -path_delay max -scenes slow -format full_clock_expanded -digits 3
