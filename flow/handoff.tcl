source [file dirname [info script]]/common.tcl

set step $::env(HANDOFF_STEP)
set out_dir $::env(HANDOFF_DIR)
set final_db $flow_dir/8_final.odb
set ::clock_tree_built 1

# netlist for lvs
# Fill cells hold no device, so they leave the netlist. Antenna diodes and tie
# cells stay, because the layout holds their devices.
if { $step eq "netlist" } {
  read_db $final_db
  set block [ord::get_db_block]
  set fill_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { [$master getType] eq "CORE_SPACER" && ![string match *decap* [$master getName]] } {
        lappend fill_masters [$master getName]
      }
    }
  }
  write_verilog -include_pwr_gnd -remove_cells $fill_masters $out_dir/inbound_tx.v

  # Every instance left in the netlist must have its supply pins on VDD or VSS.
  set loose 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] in $fill_masters } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        incr loose
      }
    }
  }
  if { $loose > 0 } {
    utl::error FLW 80 "$loose supply pins unconnected in the hand-off netlist"
  }
  exit
}

# parasitics, one rule set a session
if { $step eq "spef" } {
  read_db $final_db
  set_via_resistance
  set rc_corner $::env(RC_CORNER)
  define_process_corner -ext_model_index 0 $rc_corner
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $out_dir/inbound_tx_$rc_corner.spef
  exit
}

# constraints as the top reads them
# The port budgets name the register nearest the mean clock arrival, so the
# routed tree and its parasitics are loaded before the constraints. Functional
# mode holds scan_en low, as the constraints do when sign-off reads them, and a
# constraint that matches nothing stops the step.
if { $step eq "sdc" } {
  set mode $::env(MODE)
  read_libraries
  read_db $final_db
  foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
  }
  set ::SIGNOFF_MODE 1
  read_constraints
  write_sdc -no_timestamp $out_dir/inbound_tx_$mode.sdc
  exit
}

# scan chains, traced back from each scan_out port
if { $step eq "chains" } {
  read_db $final_db
  set block [ord::get_db_block]

  proc driver_of { net } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        return $iterm
      }
    }
    return "NULL"
  }

  # clock port behind a clock pin, through buffers, inverters and clock gates
  proc clock_port { iterm } {
    set net [$iterm getNet]
    while { $net ne "NULL" } {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver [driver_of $net]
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

  set stream [open $out_dir/scan_chains.txt w]
  puts $stream [format "%-6s %-8s %6s  %s" chain clock flops "first flop after scan_in"]
  set total 0
  for { set chain 0 } { [$block findBTerm "scan_out\[$chain\]"] ne "NULL" } { incr chain } {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    set origin ""
    while { $net ne "NULL" } {
      set ports [$net getBTerms]
      if { [llength $ports] > 0 && [string match "scan_in*" [[lindex $ports 0] getName]] } {
        set origin [[lindex $ports 0] getName]
        break
      }
      set driver [driver_of $net]
      if { $driver eq "NULL" } {
        break
      }
      set inst [$driver getInst]
      if { [[$inst getMaster] isSequential] } {
        lappend flops $inst
        set net [[$inst findITerm SCD] getNet]
        continue
      }

      # hold buffers and inverters on the chain have one signal input
      set inputs {}
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          lappend inputs $iterm
        }
      }
      if { [llength $inputs] != 1 } {
        utl::error FLW 81 "scan chain $chain passes through [$inst getName] ([[$inst getMaster] getName])"
      }
      set net [[lindex $inputs 0] getNet]
    }
    if { $origin ne "scan_in\[$chain\]" } {
      utl::error FLW 82 "scan_out\[$chain\] does not trace back to scan_in\[$chain\]"
    }
    set clock [clock_port [[lindex $flops 0] findITerm CLK]]
    puts $stream [format "%-6d %-8s %6d  %s" $chain $clock [llength $flops] \
      [string map {\\ ""} [[lindex $flops end] getName]]]
    incr total [llength $flops]
  }
  puts $stream "$chain chains, $total flops"
  close $stream
  exit
}

utl::error FLW 83 "unknown hand-off step $step"
