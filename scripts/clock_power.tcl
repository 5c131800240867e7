# Clock network estimate on a database of the tree stage or later: power of
# the clock network at the typical corner, the tree's cells by size, pads,
# clock wire, the enable slack at each clock gate and the worst setup
# endpoints. It makes trial trees comparable before routing; the figure that
# counts is sign-off's clock_power_mw on the final netlist.
#
# Environment: CLOCK_DB (database), SDC_FILES, FLOW_DIR; optional
# CLOCK_SPEF (extracted parasitics, a pattern with CORNER for typ and slow, else the
# placement estimate with the flow's calibrated wire model) and CLOCK_DUTY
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
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" } {
  # a pattern in which CORNER stands for typ and slow
  foreach corner {typ slow} {
    set files [glob -nocomplain -- [string map [list CORNER $corner] $::env(CLOCK_SPEF)]]
    if { [llength $files] != 1 } {
      utl::error FLW 92 "[llength $files] SPEF files for the $corner corner, expected one"
    }
    read_spef -corner $corner [lindex $files 0]
  }
  set parasitics "extracted"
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

# clock wire: routed length where the net has wires, else the half perimeter
# of its pins
set dbu_per_um [expr { double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
set routed 0.0
set estimated 0.0
set clock_nets 0
foreach entry $tree_cells {
  lassign $entry inst
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
      continue
    }
    set net [$output getNet]
    incr clock_nets
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      set routed [expr { $routed + [$wire getLength] / $dbu_per_um }]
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
if { $worst ne "" } {
  report_checks -path_delay max -scenes slow -format full_clock_expanded -to $worst -digits 3
}
