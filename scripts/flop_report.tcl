source [file dirname [info script]]/../flow/common.tcl

# the synthesized netlist, or a database given in FLOP_DB
if { [info exists ::env(FLOP_DB)] } {
  read_libraries
  read_db $::env(FLOP_DB)
} else {
  read_physical_libraries
  read_libraries
  read_verilog $flow_dir/1_synth.v
  link_design inbound_tx
}
if { [info exists ::env(FLOP_EDIT)] } {
  source $::env(FLOP_EDIT)
}
set block [ord::get_db_block]

# Walks back from a clock pin through buffers and inverters to a clock gate
# or a port, and returns the gate instance (or "") and the port.
proc clock_source { iterm } {
  set gate ""
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      return [list $gate [$bterm getName]]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_*lgcp* $master] && $gate eq "" } {
      set gate [string map {\\ ""} [$inst getName]]
      set next [$inst findITerm CLK]
    } elseif { [string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] } {
      set next [$inst findITerm A]
    } else {
      break
    }
    set net [$next getNet]
  }
  return [list $gate "none"]
}

proc unit_of { name } {
  if { [regexp {^(u_pd\.tap\[\d+\])} $name -> unit] } {
    return $unit
  }
  if { [regexp {^([^.]+)\.} $name -> unit] } {
    return $unit
  }
  return top
}

set total 0
set regions [dict create]
set units [dict create]
set ungated {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]] } {
    continue
  }
  incr total
  set name [string map {\\ ""} [$inst getName]]
  lassign [clock_source [$inst findITerm CLK]] gate port
  set unit [unit_of $name]
  if { $gate ne "" } {
    set region "$port via $gate"
  } else {
    set region "$port ungated"
  }
  dict lappend regions $region $name
  dict set units $region $unit [expr { [dict exists $units $region $unit] ? [dict get $units $region $unit] + 1 : 1 }]
  if { $port eq "clk_dac" && $gate eq "" } {
    lappend ungated $name
  }
}

set report_file $report_dir/flops.txt
if { [info exists ::env(FLOP_REPORT)] } {
  set report_file $::env(FLOP_REPORT)
}
set stream [open $report_file w]
puts $stream "flops: $total"
puts $stream ""
puts $stream [format "%-40s %8s" region flops]
set gated 0
set dac 0
foreach region [lsort [dict keys $regions]] {
  set count [llength [dict get $regions $region]]
  puts $stream [format "%-40s %8d" $region $count]
  dict for {unit flops} [dict get $units $region] {
    puts $stream [format "    %-36s %8d" $unit $flops]
  }
  if { [string match "clk_dac via *" $region] } {
    incr gated $count
  }
  if { [string match "clk_dac *" $region] } {
    incr dac $count
  }
}
puts $stream ""
puts $stream [format "clk_dac flops behind gates: %d of %d, %.1f%%" $gated $dac [expr { 100.0 * $gated / max($dac, 1) }]]
puts $stream ""
puts $stream "ungated clk_dac flops:"
foreach name [lsort -dictionary $ungated] {
  puts $stream "  $name"
}
close $stream

# the specification's floor for the gated share
set share [expr { 100.0 * $gated / max($dac, 1) }]
if { $dac == 0 || $share < 90.0 } {
  puts [format "GATED SHARE FAIL: %.1f%% of %d clk_dac flops behind gates, under 90%%" $share $dac]
  exit 1
}
puts [format "GATED SHARE PASS: %.1f%% of %d clk_dac flops behind gates" $share $dac]
