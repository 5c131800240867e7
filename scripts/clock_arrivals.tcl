source [file dirname [info script]]/../flow/common.tcl

# Clock arrival at every register, clock gate and SRAM clock pin of a
# database, midway between the early and the late arrival, one line a pin:
# name, slow ns, fast ns. Parasitics are either an extraction
# (ARRIVAL_SPEF, one file for both corners) or the placement estimate with
# the clock wire resistance and capacitance of ARRIVAL_WIRE_RC ("ohm/um fF/um").
# Used by run calib-1 to set the clock wire model of the tree stage.
read_libraries
read_db $::env(ARRIVAL_DB)
set ::clock_tree_built 1
read_constraints
if { [info exists ::env(ARRIVAL_SPEF)] } {
  foreach corner $corners {
    read_spef -corner $corner $::env(ARRIVAL_SPEF)
  }
} else {
  lassign $::env(ARRIVAL_WIRE_RC) ohms farads
  set_wire_rc -clock -resistance [expr { $ohms * 1e-3 }] -capacitance [expr { $farads * 1e-3 }]
  estimate_parasitics -placement
}
sta::find_timing

set out [open $::env(ARRIVAL_OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    set register [expr { [$master isSequential] && $pin_name eq "CLK" }]
    set sram [expr { [$master isBlock] && [string match *_CLK $pin_name] && ![string match *BIST* $pin_name] }]
    if { !$register && !$sram } {
      continue
    }
    set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { [regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner] } {
          dict lappend times $corner [$path arrival]
        }
      }
      $paths finish
    }
    set line [$iterm getName]
    foreach corner $corners {
      if { ![dict exists $times $corner] } {
        utl::error FLW 90 "[$iterm getName] has no propagated clock at the $corner corner"
      }
      set values [dict get $times $corner]
      append line [format " %.4f" [expr { ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 * 1e9 }]]
    }
    puts $out $line
    incr count
  }
}
close $out
if { $count == 0 } {
  utl::error FLW 91 "no clock pins found"
}
puts "clock arrivals: $count pins"
