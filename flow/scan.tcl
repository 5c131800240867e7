source [file dirname [info script]]/common.tcl

load_stage $flow_dir/2_floorplan.odb
set block [ord::get_db_block]

# scan_replace crashes on a flop whose supply pins are on a net, so the flops
# are taken off the supplies for the swap and joined again after it.
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] } {
    continue
  }
  incr flops
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      $iterm disconnect
    }
  }
}

set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace
global_connect
check_supplies

# scan cell count
set scan 0
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $name] } {
    incr scan
  } elseif { [regexp {^sg13g2_df} $name] } {
    lappend plain [$inst getName]
  }
}
set stream [open $report_dir/scan.txt w]
puts $stream "flops before scan replacement: $flops"
puts $stream "scan flops: $scan"
puts $stream "flops left without scan: [llength $plain]"
foreach name $plain {
  puts $stream "  $name"
}
close $stream
puts "scan flops $scan of $flops, [llength $plain] left plain"
if { [llength $plain] > 0 } {
  utl::error FLW 20 "[llength $plain] flops have no scan twin"
}

write_stage 3_scan
