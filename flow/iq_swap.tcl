source [file dirname [info script]]/common.tcl

# the release database (ECO_START)
set ::clock_tree_built 1
set start_db $::env(ECO_START)
set start_dir [file dirname $start_db]
load_stage $start_db
routing_layers
set block [ord::get_db_block]
file mkdir $report_dir
# ECO_FIND_ONLY=1 stops once every object is found, and ECO_EDIT names an
# edit made first, such as a broken release netlist for the checks below
set find_only [expr { [info exists ::env(ECO_FIND_ONLY)] && $::env(ECO_FIND_ONLY) == 1 }]
set stream [open $report_dir/[expr { $find_only ? "iq_swap_find.txt" : "iq_swap.txt" }] w]
if { [info exists ::env(ECO_EDIT)] } {
  source $::env(ECO_EDIT)
}

proc note { text } {
  global stream
  puts $text
  puts $stream $text
  flush $stream
}

proc fail { text } {
  global stream
  puts $stream "FAIL $text"
  close $stream
  utl::error FLW 120 $text
}

# the release's own extraction at each corner (its hand-off views), for every net that
# the edit leaves alone
foreach corner $corners {
  read_spef -corner $corner $start_dir/views/inbound_tx_$corner.spef
}
est::set_parasitics_src placement

# lookups, of flops only: a flop without reset has a tie cell of its name
proc insts_matching { pattern } {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isSequential] && [regexp $pattern [$inst getName] -> index] } {
      lappend found $index $inst
    }
  }
  return $found
}

proc one_inst { pattern what } {
  set found [insts_matching $pattern]
  if { [llength $found] != 2 } {
    fail "[expr { [llength $found] / 2 }] cells for $what, not one"
  }
  return [lindex $found 1]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc sink_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return [expr { $count + [llength [$net getBTerms]] }]
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin { iterm } {
  return [get_pins [pin_name $iterm]]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc is_sequential { inst } {
  return [[$inst getMaster] isSequential]
}

# nets of a combinational cone, with their depth from the pin
proc cone_nets { net depth } {
  set result [dict create]
  set front [list $net]
  for { set level 0 } { $level <= $depth } { incr level } {
    set next {}
    foreach item $front {
      set name [$item getName]
      if { [dict exists $result $name] } {
        continue
      }
      dict set result $name [list $level $item]
      set driver [driver_of $item]
      if { $driver eq "" || [is_sequential [$driver getInst]] } {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return $result
}

# constant propagation: a net's value with the given pins held
proc value_with { net held } {
  foreach {pin value} $held {
    set_case_analysis $value $pin
  }
  set driver [driver_of $net]
  set result [sta::pin_sim_logic_value [sta_pin $driver]]
  foreach {pin value} $held {
    unset_case_analysis $pin
  }
  return $result
}

proc q_pin { inst } {
  return [sta_pin [$inst findITerm Q]]
}

# the release's registers
set ctrl [dict create]
foreach {index inst} [insts_matching {^u_csr\.ctrl\\\[(\d+)\\\]}] {
  dict set ctrl $index $inst
}
if { [lsort -integer [dict keys $ctrl]] ne {0 1 2 3} } {
  fail "CTRL flops found: [dict keys $ctrl]"
}
set answer [dict create]
foreach {index inst} [insts_matching {^u_reg_port\.answer_rdata\\\[(\d+)\\\]}] {
  dict set answer $index $inst
}
set address [dict create]
foreach {index inst} [insts_matching {^u_reg_port\.acc_addr\\\[(\d+)\\\]}] {
  dict set address $index $inst
}
set write_data [dict create]
foreach {index inst} [insts_matching {^u_reg_port\.acc_wdata\\\[(\d+)\\\]}] {
  dict set write_data $index $inst
}
if { [dict size $answer] != 32 || [dict size $address] != 14 || [dict size $write_data] != 32 } {
  fail "register port flops: [dict size $answer] read data, [dict size $address] address, [dict size $write_data] write data"
}
set dac [dict create]
foreach rail {i q} {
  foreach {index inst} [insts_matching "^u_dac_port\\.dac_${rail}\\\\\\\[(\\d+)\\\\\\\]"] {
    dict set dac $rail $index $inst
  }
  if { [dict size [dict get $dac $rail]] != 14 } {
    fail "[dict size [dict get $dac $rail]] DAC flops on dac_$rail"
  }
}
set y_valid_flop [one_inst {^u_pd\.y_valid()\$} "the predistorter's output valid"]
note "found: CTRL flops [lmap {k v} $ctrl {$v getName}]"
note "found: 32 read data, 14 address and 32 write data flops of the register port, 28 DAC port flops, [$y_valid_flop getName]"

# CTRL write strobe
# The net sits in the next-state cone of every CTRL bit. It is taken where,
# with the data flop and the bit's own flop held, it alone decides between
# them for all four bits.
set common {}
foreach index {0 1 2 3} {
  set cone [cone_nets [[[dict get $ctrl $index] findITerm D] getNet] 4]
  set names [dict keys $cone]
  if { $index == 0 } {
    set common $names
    set depth $cone
  } else {
    set common [lmap name $common { expr { $name in $names ? $name : [continue] } }]
  }
}
set strobe ""
foreach name [lsort -command [list apply {{depth a b} { expr { [lindex [dict get $depth $a] 0] - [lindex [dict get $depth $b] 0] } }} $depth] $common] {
  set net [lindex [dict get $depth $name] 1]
  set driver [driver_of $net]
  if { $driver eq "" || [is_sequential [$driver getInst]] } {
    continue
  }
  set strobe_pin [sta_pin $driver]
  foreach polarity {1 0} {
    set good 1
    foreach index {0 1 2 3} {
      set flop [dict get $ctrl $index]
      set next [[$flop findITerm D] getNet]
      set data [q_pin [dict get $write_data $index]]
      set own [q_pin $flop]
      foreach value {0 1} {
        if { [value_with $next [list $strobe_pin $polarity $data $value]] != $value
          || [value_with $next [list $strobe_pin [expr { 1 - $polarity }] $own $value]] != $value } {
          set good 0
        }
      }
    }
    if { $good } {
      set strobe $net
      set strobe_active $polarity
      break
    }
  }
  if { $strobe ne "" } {
    break
  }
}
if { $strobe eq "" } {
  fail "no CTRL write strobe among [llength $common] common nets"
}
note "CTRL write strobe: [$strobe getName], active [expr { $strobe_active ? {high} : {low} }]"

# CTRL read select
# The gate that reads CTRL bit k in read data bit k's cone takes the select
# as its other input. It must be 1 at address 0x001 and 0 at every other
# value of address bits 4:0, whatever the rest.
set select ""
set partners {}
foreach index {0 1 2 3} {
  set own [[[dict get $ctrl $index] findITerm Q] getNet]
  set cone [cone_nets [[[dict get $answer $index] findITerm D] getNet] 8]
  set found {}
  foreach iterm [$own getITerms] {
    set inst [$iterm getInst]
    set out [output_net $inst]
    if { $out eq "NULL" || ![dict exists $cone [$out getName]] } {
      continue
    }
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" && [$input getNet] ne $own } {
        lappend found [[$input getNet] getName]
        set partner_net([[$input getNet] getName]) [$input getNet]
      }
    }
  }
  if { $index == 0 } {
    set partners $found
  } else {
    set partners [lmap name $partners { expr { $name in $found ? $name : [continue] } }]
  }
}
foreach name $partners {
  set net $partner_net($name)
  set good 1
  for { set value 0 } { $value < 32 } { incr value } {
    set held {}
    for { set bit 0 } { $bit < 5 } { incr bit } {
      lappend held [q_pin [dict get $address $bit]] [expr { ($value >> $bit) & 1 }]
    }
    if { [value_with $net $held] != ($value == 1 ? 1 : 0) } {
      set good 0
      break
    }
  }
  if { $good } {
    set select $net
    break
  }
}
if { $select eq "" } {
  fail "no CTRL read select among [llength $partners] candidates"
}
note "CTRL read select (address bits 4:0 equal to 1): [$select getName]"

# register read data of bit 4
# The OR of bit 4's register terms: the net nearest the register that is 0
# at address 0x001, and undecided at 0x004 (IRQ_ENABLE), whose bit 4 is a
# flop. It must have one load, since the CTRL term joins it there.
proc address_held { value } {
  global address
  set held {}
  for { set bit 0 } { $bit < 14 } { incr bit } {
    lappend held [q_pin [dict get $address $bit]] [expr { ($value >> $bit) & 1 }]
  }
  return $held
}
set cone [cone_nets [[[dict get $answer 4] findITerm D] getNet] 8]
set read_bit ""
foreach name [lsort -command [list apply {{depth a b} { expr { [lindex [dict get $depth $a] 0] - [lindex [dict get $depth $b] 0] } }} $cone] [dict keys $cone]] {
  set net [lindex [dict get $cone $name] 1]
  set driver [driver_of $net]
  if { $driver eq "" || [is_sequential [$driver getInst]] || [sink_count $net] != 1 } {
    continue
  }
  if { [value_with $net [address_held 0x001]] eq "0" && [value_with $net [address_held 0x004]] eq "X" } {
    set read_bit $net
    break
  }
}
if { $read_bit eq "" } {
  fail "no register read data net for bit 4"
}
set read_load ""
foreach iterm [$read_bit getITerms] {
  if { [$iterm isInputSignal] } {
    set read_load $iterm
  }
}
note "register read data bit 4: [$read_bit getName] into [pin_name $read_load]"

# DAC register inputs
foreach rail {i q} {
  foreach index [dict keys [dict get $dac $rail]] {
    dict set dac_next $rail $index [[[dict get $dac $rail $index] findITerm D] getNet]
  }
}

if { $find_only } {
  note "IQ_SWAP FIND PASS"
  close $stream
  exit
}

# clock, reset and scan enable nets
# A net is taken by its source (a port, a flop or a gate), the clock gates
# on its way and the parity of its inverters.
proc source_of { net } {
  set gates 0
  set inverted 0
  while { $net ne "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [list [[lindex [$net getBTerms] 0] getName] $gates $inverted]
    }
    set driver [driver_of $net]
    if { $driver eq "" } {
      return [list "" $gates $inverted]
    }
    set inst [$driver getInst]
    if { [is_sequential $inst] } {
      return [list [$inst getName] $gates $inverted]
    }
    if { [string match *lgcp* [[$inst getMaster] getName]] } {
      incr gates
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    # A gate of several inputs or none (a tie cell) is the source itself:
    # the clk_dac reset reaches the DAC port through a gate and an inverter,
    # and the first cut took a tie cell's net for burst_swap's reset.
    set inputs [lmap iterm [$inst getITerms] { expr { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue] } }]
    if { [llength $inputs] != 1 } {
      return [list [$inst getName] $gates $inverted]
    }
    if { [string match *inv* [[$inst getMaster] getName]] } {
      set inverted [expr { 1 - $inverted }]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list "" $gates $inverted]
}

proc distance { net x y } {
  set driver [driver_of $net]
  if { $driver eq "" } {
    return 1e12
  }
  lassign [[$driver getInst] getLocation] dx dy
  return [expr { abs($dx - $x) + abs($dy - $y) }]
}

# A clock gate is sequential too, and its clock net is a trunk: only scan
# flops count, and a net qualifies only when scan flops are all it drives.
proc is_scan_flop { inst } {
  return [expr { [is_sequential $inst] && [$inst findITerm SCD] ne "NULL" }]
}

proc flops_only { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![is_scan_flop [$iterm getInst]] } {
      return 0
    }
  }
  return [expr { [llength [$net getBTerms]] == 0 }]
}

# A leaf that clocks a reset synchronizer sets the launch of the reset's
# recovery paths. At inbound_tx those paths keep 0.015 ns, and burst_swap on
# the DAC port's leaf, which clocks u_rst_dac.stage2, took 0.014 ns more
# at that leaf and left recovery at -0.011 ns (run eco-iq-swap-2). Such a
# leaf takes no new flop.
proc clocks_reset { net } {
  foreach iterm [$net getITerms] {
    if { [string match u_rst_* [[$iterm getInst] getName]] } {
      return 1
    }
  }
  return 0
}

# the nearest net on the given pin of any flop that comes from the same
# source as the reference flop's, has fewer than eight sinks, and (for a
# clock) passes no clock gate
proc nearest_net { reference pin x y { reach 1e30 } } {
  global block source_cache
  set wanted [source_of [[$reference findITerm $pin] getNet]]
  if { $pin eq "CLK" && [lindex $wanted 1] != 0 } {
    fail "[$reference getName] is on a gated clock"
  }
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if { ![is_scan_flop $inst] } {
      continue
    }
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set name [$net getName]
    if { ![info exists source_cache($name)] } {
      set source_cache($name) [source_of $net]
    }
    if { $source_cache($name) ne $wanted || [sink_count $net] >= 8 || ![flops_only $net] } {
      continue
    }
    if { $pin eq "CLK" && [clocks_reset $net] } {
      continue
    }
    set d [distance $net $x $y]
    if { $d < $best_distance && $d <= $reach } {
      set best $net
      set best_distance $d
    }
  }
  if { $best eq "" && $reach == 1e30 } {
    fail "no $pin net from [lindex $wanted 0] with fewer than eight sinks"
  }
  return $best
}

# Every ungated clk_dac leaf but one at the DAC port holds eight sinks. A
# flop with no leaf of room within 200 um gets a leaf of its own: a buffer
# of its neighbour's kind on the parent net of the nearest leaf whose parent
# has room, so that the new leaf stands at the same depth as that leaf. The
# buffer stands beside the parent's driver, so that the parent gains a pin
# and the new leaf carries the wire: at inbound_tx the parent of the DAC
# port's leaves also clocks u_rst_dac.stage2, and a buffer beside the
# neighbour leaf added 13.8 fF to it and took recovery to -0.0004 ns (run
# eco-iq-swap-3).
proc clock_leaf { reference x y } {
  global block source_cache
  set leaf [nearest_net $reference CLK $x $y [ord::microns_to_dbu 200]]
  if { $leaf ne "" } {
    return $leaf
  }
  set wanted [source_of [[$reference findITerm CLK] getNet]]
  set leaves {}
  foreach inst [$block getInsts] {
    if { ![is_scan_flop $inst] || [[$inst findITerm CLK] getNet] eq "NULL" } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if { ![info exists source_cache($name)] } {
      set source_cache($name) [source_of $net]
    }
    if { $source_cache($name) eq $wanted && [flops_only $net] && [driver_of $net] ne "" } {
      dict set leaves $name [list [distance $net $x $y] $net]
    }
  }
  foreach item [lsort -real -index 0 [dict values $leaves]] {
    lassign $item reach net
    set driver [driver_of $net]
    set input [[$driver getInst] findITerm A]
    if { $input eq "NULL" || [sink_count [$input getNet]] >= 8 } {
      continue
    }
    set parent [$input getNet]
    lassign [[[driver_of $parent] getInst] getLocation] bx by
    set name eco_iq_swap_clock_[incr ::clock_leaves]
    set buffer [add_cell [[[$driver getInst] getMaster] getName] $name $bx $by]
    attach $buffer A $parent
    set leaf [add_net ${name}_out]
    $leaf setSigType CLOCK
    attach $buffer X $leaf
    note [format "new clk_dac leaf %s (%s) on %s, beside %s, %.0f um from the flop" [$buffer getName] \
      [[$buffer getMaster] getName] [$parent getName] [$net getName] [ord::dbu_to_microns $reach]]
    return $leaf
  }
  fail "no clk_dac leaf with room, and no leaf's parent with room, for [$reference getName]"
}

# edit
# The incremental global route follows every change from here on.
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
set wire_before [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set pins_before [$net getName] [net_pins $net]
    # the wire's entry and segment counts, which the router rewrites only
    # for a net that it routes
    set wire [$net getWire]
    dict set wire_before [$net getName] [expr { $wire eq "NULL" ? "none" : "[$wire length] [$wire count]" }]
  }
}
set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

set db [ord::get_db]
proc master { name } {
  global db
  set found [$db findMaster $name]
  if { $found eq "NULL" } {
    fail "no cell $name"
  }
  return $found
}
set new_cells {}
proc add_cell { master_name name x y } {
  global block new_cells
  set inst [odb::dbInst_create $block [master $master_name] $name]
  if { $inst eq "NULL" } {
    fail "could not add $name"
  }
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  return $inst
}
# A net takes its driver's name with _out: a Verilog module holds cells and
# nets in one name space, and a net named as its cell left the driver's load
# unannotated when the hand-off's netlist and SPEF were read back.
proc add_net { name } {
  global block
  set net [odb::dbNet_create $block $name]
  if { $net eq "NULL" } {
    fail "could not add net $name"
  }
  return $net
}
proc attach { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# a scan flop on the nearest ungated clk_dac leaf, reset and scan enable
# net that have room, stitched ahead of the nearest clk_dac chain flop
set chain_flops {}
proc add_flop { name reference q_net x y } {
  global block chain_flops new_cells
  set flop [add_cell [[$reference getMaster] getName] $name $x $y]
  attach $flop CLK [clock_leaf $reference $x $y]
  attach $flop RESET_B [nearest_net $reference RESET_B $x $y]
  attach $flop SCE [nearest_net $reference SCE $x $y]
  attach $flop Q $q_net

  set clock [lindex [source_of [[$reference findITerm CLK] getNet]] 0]
  set next ""
  set next_distance 1e30
  foreach inst [$block getInsts] {
    if { ![is_sequential $inst] || [$inst findITerm SCD] eq "NULL" || $inst in $new_cells } {
      continue
    }
    set scan_net [[$inst findITerm SCD] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    if { $scan_net eq "NULL" || $clock_net eq "NULL" || [lindex [source_of $clock_net] 0] ne $clock } {
      continue
    }
    lassign [$inst getLocation] fx fy
    set d [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $d < $next_distance } {
      set next $inst
      set next_distance $d
    }
  }
  set scan_net [[$next findITerm SCD] getNet]
  attach $flop SCD $scan_net
  attach $next SCD $q_net
  lappend chain_flops [list $flop $next]
  note "[$flop getName]: clock [[[$flop findITerm CLK] getNet] getName] ([sink_count [[$flop findITerm CLK] getNet]] sinks),\
 reset [[[$flop findITerm RESET_B] getNet] getName], scan enable [[[$flop findITerm SCE] getNet] getName],\
 chained ahead of [$next getName]"
  return $flop
}

# nets that the buffers behind a net drive, the net too
proc buffered_copies { net } {
  set found [list $net]
  set front [list $net]
  while { [llength $front] > 0 } {
    set next {}
    foreach item $front {
      foreach iterm [$item getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
          set out [output_net $inst]
          if { $out ne "NULL" && $out ni $found } {
            lappend found $out
            lappend next $out
          }
        }
      }
    }
    set front $next
  }
  return $found
}

proc nearest_copy { net x y } {
  set best ""
  set best_distance 1e30
  foreach copy [buffered_copies $net] {
    if { [sink_count $copy] >= 8 } {
      continue
    }
    set d [distance $copy $x $y]
    if { $d < $best_distance } {
      set best $copy
      set best_distance $d
    }
  }
  if { $best eq "" } {
    fail "no copy of [$net getName] with fewer than eight sinks"
  }
  return $best
}

# CTRL bit 4
set ctrl3 [dict get $ctrl 3]
lassign [$ctrl3 getLocation] x y
set iq_swap [add_net cfg_iq_swap]
set ctrl4 [add_flop "u_csr.ctrl\\\[4\\\]\$_DFFE_PN0P_" $ctrl3 $iq_swap $x $y]
set write [add_cell sg13g2_mux2_1 eco_iq_swap_write $x $y]
attach $write X [add_net eco_iq_swap_write_out]
attach $ctrl4 D [[$write findITerm X] getNet]
set write_bit [[[dict get $write_data 4] findITerm Q] getNet]
attach $write S $strobe
attach $write A$strobe_active $write_bit
attach $write A[expr { 1 - $strobe_active }] $iq_swap
note "CTRL bit 4: [$ctrl4 getName] loads [$write_bit getName] through [$write getName] on [$strobe getName]"

# read data bit 4
lassign [[$read_load getInst] getLocation] x y
set read [add_cell sg13g2_a21o_1 eco_iq_swap_read $x $y]
$read_load disconnect
attach $read B1 $read_bit
attach $read A1 $select
attach $read A2 $iq_swap
set read_net [add_net eco_iq_swap_read_out]
attach $read X $read_net
$read_load connect $read_net
note "read data bit 4: [$read getName] adds CTRL bit 4 under [$select getName] to [$read_bit getName] ahead of [pin_name $read_load]"

# the DAC port's copy for the burst
set sum_x 0
set sum_y 0
foreach rail {i q} {
  foreach flop [dict values [dict get $dac $rail]] {
    lassign [$flop getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
}
set port_x [expr { $sum_x / 28 }]
set port_y [expr { $sum_y / 28 }]
set dac_reference [dict get $dac i 0]
set burst_swap [add_net u_dac_port.burst_swap]
set burst [add_flop "u_dac_port.burst_swap\$_DFFE_PN0N_" $dac_reference $burst_swap $port_x $port_y]
set load [add_cell sg13g2_mux2_1 eco_iq_swap_burst $port_x $port_y]
attach $load X [add_net eco_iq_swap_burst_out]
attach $burst D [[$load findITerm X] getNet]
set y_valid [nearest_copy [[$y_valid_flop findITerm Q] getNet] $port_x $port_y]
attach $load S $y_valid
attach $load A0 $iq_swap
attach $load A1 $burst_swap
note "burst copy: [$burst getName] loads [$iq_swap getName] through [$load getName] while [$y_valid getName] is low"

# output multiplexers, with the select buffered for each group of seven
set flops {}
foreach rail {i q} {
  foreach index [dict keys [dict get $dac $rail]] {
    set flop [dict get $dac $rail $index]
    lassign [$flop getLocation] x y
    lappend flops [list $y $x $rail $index $flop]
  }
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set group 0
foreach member $flops {
  lassign $member y x rail index flop
  set position [lsearch -exact $flops $member]
  set group [expr { $position / 7 }]
  lappend members($group) $member
}
foreach group [lsort -integer [array names members]] {
  set sum_x 0
  set sum_y 0
  foreach member $members($group) {
    set sum_x [expr { $sum_x + [lindex $member 1] }]
    set sum_y [expr { $sum_y + [lindex $member 0] }]
  }
  set count [llength $members($group)]
  set buffer [add_cell sg13g2_buf_2 eco_iq_swap_select_$group [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  attach $buffer A $burst_swap
  set select_net [add_net eco_iq_swap_select_${group}_out]
  attach $buffer X $select_net
  foreach member $members($group) {
    lassign $member y x rail index flop
    set other [expr { $rail eq "i" ? "q" : "i" }]
    set mux [add_cell sg13g2_mux2_1 eco_iq_swap_dac_${rail}_$index $x $y]
    attach $mux A0 [dict get $dac_next $rail $index]
    attach $mux A1 [dict get $dac_next $other $index]
    attach $mux S $select_net
    set out [add_net eco_iq_swap_dac_${rail}_${index}_out]
    attach $mux X $out
    attach $flop D $out
  }
  note "select buffer [$buffer getName]: $count multiplexers"
}
note "cells added by the edit: [llength $new_cells]"
global_connect

# electrical repair and hold on the new nets
# The release's own nets keep their extraction and meet every limit,
# so whatever the repair finds lies on the nets that the edit made or
# loaded. Hold is mended only where the edit left a miss.
repair_design
set worst_hold 1e30
foreach corner $corners {
  set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -slack_max 1e30]
  if { [llength $paths] > 0 } {
    set worst_hold [expr { min($worst_hold, [get_property [lindex $paths 0] slack]) }]
  }
}
note [format "worst hold after the edit: %.3f ns" $worst_hold]
if { $worst_hold < 0.02 } {
  repair_timing -hold -hold_margin 0.02
}

# placement
# Fill leaves only the windows that the new cells need: 12 um each side and
# two rows above and below. The start cells are locked, so that only the
# new cells move.
set fill_masters {}
foreach library [$db getLibs] {
  foreach cell [$library getMasters] {
    if { [$cell getType] eq "CORE_SPACER" && ![string match *decap* [$cell getName]] } {
      lappend fill_masters [$cell getName]
    }
  }
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set margin_x [ord::microns_to_dbu 12]
set margin_y [expr { 2 * $row_height }]
set fill_removed 0
proc legalize_new {} {
  global block insts_before fill_removed margin_x margin_y
  set added {}
  foreach inst [$block getInsts] {
    if { ![dict exists $insts_before [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER" } {
      lappend added $inst
    }
  }
  set windows {}
  foreach inst $added {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    lappend windows [list [expr { $x - $margin_x }] [expr { $y - $margin_y }] \
      [expr { $x + [$master getWidth] + $margin_x }] [expr { $y + [$master getHeight] + $margin_y }]]
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "CORE_SPACER" } {
      continue
    }
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
        odb::dbInst_destroy $inst
        incr fill_removed
        break
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { $inst ni $added && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $added {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::teeStringBegin
  check_placement -verbose
  set messages [utl::teeStringEnd]
  if { [regexp {DPL-00\d\d} $messages] } {
    fail "illegal placement after legalizing the new cells"
  }
  return [llength $added]
}
set added [legalize_new]
global_connect
check_supplies
note "cells added after the repairs: $added, fill cells removed so far: $fill_removed"

# resized start cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $insts_before $name] && [dict get $insts_before $name] ne [[$inst getMaster] getName] } {
    note "start cell resized: $name [dict get $insts_before $name] to [[$inst getMaster] getName]"
  }
}

# routing
# Only the nets whose pins changed lose their wires; the detailed router
# then routes them and may move neighbours, which are counted below.
set touched {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] } {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
global_route -end_incremental
note "nets whose pins changed: [llength $touched]"

proc route_detail { pass } {
  global report_dir
  set start [clock seconds]
  utl::teeStringBegin
  detailed_route -output_drc $report_dir/iq_swap_drc.rpt -verbose 1
  set messages [utl::teeStringEnd]
  set violations -1
  foreach {match count} [regexp -all -inline -line {Number of violations = (\d+)} $messages] {
    set violations $count
  }
  if { $violations < 0 } {
    fail "no violation count in the detailed route log"
  }
  note "detailed route $pass: $violations violations, [expr { [clock seconds] - $start }] s"
  return $violations
}
set violations [route_detail 1]

# antennas on the new nets, at most two more rounds
set antennas [check_antennas -report_file $report_dir/iq_swap_antennas.rpt]
note "antenna violations after detailed route 1: $antennas nets"
set round 1
while { $antennas > 0 && $round < 3 } {
  incr round
  set port_nets [free_port_nets]
  repair_antennas
  hold_port_nets $port_nets
  legalize_new
  global_connect
  set violations [route_detail $round]
  set antennas [check_antennas -report_file $report_dir/iq_swap_antennas.rpt]
  note "antenna violations after detailed route $round: $antennas nets"
}
if { $violations != 0 || $antennas != 0 } {
  write_db $flow_dir/iq_swap_partial.odb
  fail "ECO left $violations route violations and $antennas antenna nets"
}

# neighbours that the router moved
set neighbours {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {POWER GROUND} || $name in $touched || ![dict exists $wire_before $name] } {
    continue
  }
  set wire [$net getWire]
  if { [dict get $wire_before $name] ne [expr { $wire eq "NULL" ? "none" : "[$wire length] [$wire count]" }] } {
    lappend neighbours $name
  }
}
note "neighbours whose routes the router changed: [llength $neighbours]"
foreach name $neighbours {
  puts $stream "  neighbour $name"
}

# fill back, with the same fill cells
filler_placement -prefix FILLER_ECO_ $fill_masters
global_connect
check_supplies
set fill_added 0
foreach inst [$block getInsts] {
  if { [string match FILLER_ECO_* [$inst getName]] } {
    incr fill_added
  }
}
note "fill: $fill_removed cells removed, $fill_added put back"
utl::teeStringBegin
check_placement -verbose
set messages [utl::teeStringEnd]
if { [regexp {DPL-00\d\d} $messages] } {
  fail "illegal placement after fill"
}
if { ![design_is_routed -verbose] } {
  fail "unrouted nets in the ECO database"
}
drt::check_drc -output_file $report_dir/iq_swap_final_drc.rpt
set file [open $report_dir/iq_swap_final_drc.rpt]
set report [read $file]
close $file
set markers [regexp -all -line {^\s*violation type:} $report]
if { $markers == 0 && [string trim $report] ne "" } {
  fail "unread lines in iq_swap_final_drc.rpt"
}
note "router check after fill: $markers markers"
if { $markers > 0 } {
  fail "$markers routing markers after fill"
}

# cell counts
set count_added 0
set count_removed 0
foreach inst [$block getInsts] {
  if { ![dict exists $insts_before [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER" } {
    incr count_added
    puts $stream "  added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
}
foreach name [dict keys $insts_before] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" && ![string match sg13g2_fill* [dict get $insts_before $name]] } {
    incr count_removed
    puts $stream "  removed $name"
  }
}
note "cells added $count_added, start cells other than fill removed $count_removed"

# scan chains traced from the ECO database, against the release's report
set chain_clock {}
set left_out {}
set start_report [open $start_dir/reports/scan_chains.txt]
foreach line [split [read $start_report] \n] {
  if { [regexp {^chain (\d+) (\S+) (\d+) flops} $line -> chain clock count] } {
    dict set chain_clock $chain $clock
    dict set chain_start $chain $count
  } elseif { [string match "left out*" $line] } {
    lappend left_out $line
  } elseif { [string trim $line] ne "" } {
    fail "unparsed line in the release's chain report: $line"
  }
}
close $start_report
set chain_report [open $report_dir/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chain_clock]] {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set flops {}
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 && [string match scan_in* [[lindex [$net getBTerms] 0] getName]] } {
      break
    }
    set driver [driver_of $net]
    if { $driver eq "" } {
      fail "chain $chain breaks at [$net getName]"
    }
    set inst [$driver getInst]
    if { [is_sequential $inst] } {
      lappend flops $inst
      set net [[$inst findITerm SCD] getNet]
      continue
    }
    set inputs [lmap iterm [$inst getITerms] { expr { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue] } }]
    if { [llength $inputs] != 1 } {
      fail "chain $chain passes [$inst getName], a cell of several inputs"
    }
    set net [[lindex $inputs 0] getNet]
  }
  set added_here 0
  foreach pair $chain_flops {
    if { [lindex $pair 0] in $flops } {
      incr added_here
    }
  }
  if { [llength $flops] != [dict get $chain_start $chain] + $added_here } {
    fail "chain $chain has [llength $flops] flops, not [dict get $chain_start $chain] + $added_here"
  }
  puts $chain_report "chain $chain [dict get $chain_clock $chain] [llength $flops] flops, last [[lindex $flops 0] getName]"
  if { $added_here > 0 } {
    note "chain $chain: [dict get $chain_start $chain] flops in release 2.1, [llength $flops] now"
  }
}
foreach line $left_out {
  puts $chain_report $line
}
close $chain_report

# timing on the placement estimate of the new nets, for the record
foreach corner $corners {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -slack_max 1e30]
    note [format "%s %s worst slack on the estimate: %.3f ns" $corner [expr { $side eq "max" ? "setup" : "hold" }] \
      [get_property [lindex $paths 0] slack]]
  }
}
close $stream

# hand-off files
write_db $flow_dir/8_final.odb
write_def $flow_dir/8_final.def
write_verilog -remove_cells $fill_masters $flow_dir/8_final.v
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $flow_dir/final.png
