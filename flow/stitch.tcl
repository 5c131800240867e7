# scan chains
# Chains 0 to 5 take the clk_dac flops, chain 6 the clk_adc flops and chain 7
# the clk_bb flops. A domain's flops are cut into its chains by height and
# each chain snakes across the die in bands, so that neighbours in a chain
# sit near each other.
set chain_clocks {clk_dac clk_dac clk_dac clk_dac clk_dac clk_dac clk_adc clk_bb}
set band_height [ord::microns_to_dbu 40]

proc clock_root { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if { $next eq "NULL" } {
      set next [$inst findITerm A]
    }
    if { $next eq "NULL" } {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc output_net { inst } {
  global block
  set q [$inst findITerm Q]
  set net [$q getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc connect_input { iterm net } {
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc first_stage { inst } {
  return [regexp {(\.|^)stage1(_reg)?(\[0\])?$|\.stage1\$} [string map {\\ ""} [$inst getName]]]
}

# A flop clocked through an inverter samples on the falling edge, and inside
# a chain of rising-edge flops it would shorten the shift by one cycle. The
# only such flop is the rate-matching FIFO's falling-edge synchronizer stage,
# which stays out of the chains with its scan inputs tied low.
proc inverted_clock { inst } {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if { [$iterm isOutputSignal] && [regexp {^sg13g2_inv_} [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc tie_low { inst } {
  global block
  set name "[$inst getName]_scan_tie"
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] $name]
  $tie setLocation {*}[$inst getLocation]
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  [$tie findITerm L_LO] connect $net
  connect_input [$inst findITerm SCD] $net
  connect_input [$inst findITerm SCE] $net
}

# flops by clock root
set block [ord::get_db_block]
foreach clock [lsort -unique $chain_clocks] {
  set domain($clock) {}
}
set unrooted {}
set unchained {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  if { [inverted_clock $inst] } {
    tie_low $inst
    lappend unchained [$inst getName]
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if { [info exists domain($root)] } {
    lappend domain($root) $inst
  } else {
    lappend unrooted [$inst getName]
  }
}
if { [llength $unrooted] > 0 } {
  utl::error FLW 50 "[llength $unrooted] scan flops on no chain clock, first: [lrange $unrooted 0 4]"
}

# cut each domain by height
foreach clock [lsort -unique $chain_clocks] {
  set flops [lsort -command [list apply {{a b} {
    expr { [lindex [$a getLocation] 1] - [lindex [$b getLocation] 1] }
  }}] $domain($clock)]
  set chains [lsearch -all $chain_clocks $clock]
  set count [llength $chains]
  set size [expr { ([llength $flops] + $count - 1) / $count }]
  foreach chain $chains {
    set members($chain) [lrange $flops 0 [expr { $size - 1 }]]
    set flops [lrange $flops $size end]
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set stream [open $report_dir/scan_chains.txt w]
foreach chain [lsort -integer [array names members]] {
  set flops $members($chain)
  if { [llength $flops] == 0 } {
    utl::error FLW 51 "scan chain $chain is empty"
  }

  # snake through bands
  set ordered {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr { $y / $band_height }]
    set key [expr { $band % 2 ? -$x : $x }]
    lappend ordered [list $band $key $inst]
  }
  set flops {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
    lappend flops [lindex $item 2]
  }

  # Never let a chain end on a synchronizer's first stage, whose output the
  # scan-out port would then sample.
  set last [expr { [llength $flops] - 1 }]
  while { $last > 0 && [first_stage [lindex $flops end]] } {
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    incr last -1
  }

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    connect_input [$inst findITerm SCD] $net
    connect_input [$inst findITerm SCE] $scan_enable
    set net [output_net $inst]
  }

  # the scan-out port moves from its tie cell to the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if { $old ne "NULL" && [llength [$old getBTerms]] == 0 } {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if { [string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1 } {
        odb::dbInst_destroy $inst
      }
    }
    if { [llength [$old getITerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }
  puts $stream "chain $chain [lindex $chain_clocks $chain] [llength $flops] flops, last [[lindex $flops end] getName]"
}
foreach name $unchained {
  puts $stream "left out of the chains (falling edge): $name"
}
close $stream
