# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}
set corners {slow fast}
set stdcell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set stdcell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_lib_suffix(slow) slow_1p08V_125C
set sram_lib_suffix(fast) fast_1p32V_m55C

# floorplan targets
set target_utilization 0.53
set aspect_ratio 1.6
set core_margin 10.0
set macro_halo 10.0
set min_channel 80.0
set channel_density 0.55

# routing and grid layers
# Metal1 holds the cell pins and rails, so signal routing starts on Metal2.
set signal_layers {Metal2 Metal5}
set grid_layers {Metal1 Metal5 TopMetal1}
set pin_layer(west) Metal3
set pin_layer(east) Metal3
set pin_layer(south) Metal2

# The platform's own track offsets miss the cells' pins, so every signal layer
# gets the site pitch across and the row track pitch along.
set track_pitch_x 0.48
set track_pitch_y 0.42

# cells the flow never adds
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_slgcp_1
  sg13g2_dfrbp_2
}

# wire model in kohm and pF a um (estimates) and ohm a cut (vias): the
# platform's capacitance, the tech LEF's resistance
set via_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set wire_resistance 0.515e-3
set layer_capacitance {Metal2 1.69121e-4 Metal3 1.82832e-4 Metal4 1.66454e-4 Metal5 8.57431e-5}
set signal_capacitance 1.73072e-4
set signal_resistance 0.9e-3

# timing
set derate_early 0.95
set derate_late 1.05

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports

proc read_libraries {} {
  global corners stdcell_lib sram_masters sram_dir sram_lib_suffix platform_dir
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $stdcell_lib($corner)
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$sram_lib_suffix($corner).lib
    }
  }
}

proc read_physical_libraries {} {
  global platform_dir sram_masters sram_dir
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
}

# Every SDC command runs under a capture, so that a constraint naming an
# object that does not exist stops the flow instead of leaving a warning.
proc read_constraints {} {
  global derate_early derate_late platform_dir dont_use_cells via_ohms wire_resistance layer_capacitance signal_capacitance signal_resistance
  utl::teeStringBegin
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  set messages [utl::teeStringEnd]
  set misses [regexp -all -line {STA-0(34[5-9]|35[01]|36[3-7]|47[0-4])\M} $messages]
  if { $misses > 0 } {
    utl::error FLW 1 "$misses constraint warning(s) for objects that match nothing"
  }

  # ocv
  set_timing_derate -early $derate_early -cell_delay
  set_timing_derate -late $derate_late -cell_delay
  set_timing_derate -early $derate_early -net_delay
  set_timing_derate -late $derate_late -net_delay

  source $platform_dir/setRC.tcl

  # Wire model, set against sign-off's extraction of run route-3 (run
  # calib-2). The platform gives each via a tenth of the kit's resistance,
  # and Metal2 and Metal3 three to five times the tech LEF's 0.103 ohm a
  # square at the 0.2 um width, so the estimate's resistance came to 1.8
  # times the extraction's. The placement estimate has no vias, so its
  # resistance a um carries them: 0.515 ohm a um read 0.55 of the extracted
  # resistance there. Sign-off's slow and fast corners scale the nominal
  # capacitance by 1.12 and 0.88, which the estimate follows.
  foreach {layer ohms} $via_ohms {
    set_layer_rc -via $layer -resistance [expr { $ohms * 1e-3 }]
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach {layer capacitance} $layer_capacitance {
      set_layer_rc -layer $layer -corner $corner -resistance $wire_resistance \
        -capacitance [expr { $capacitance * $scale }]
    }
    set_wire_rc -signal -corner $corner -resistance $signal_resistance \
      -capacitance [expr { $signal_capacitance * $scale }]

    # Clock wires: run calib-1 compared the clock arrivals of run route-2's
    # tree under the placement estimate with those under the routed
    # extraction. Extracted long clock nets have 0.7 to 0.9 ohm and 0.14 to
    # 0.19 fF per um of route. With 0.8 ohm and 0.18 fF per um, units with
    # no macro between gate and sinks come within -0.11 to +0.18 ns at the
    # slow corner (the platform's 2.5 ohm and 0.145 fF: -0.14 to +0.21 ns),
    # and the fast corner's spread falls from 0.090 to 0.080 ns. The
    # interpolator, reached round an SRAM, was 0.4 to 0.8 ns late under
    # either: cts.tcl gives such sinks a tap of their own.
    set_wire_rc -clock -corner $corner -resistance 0.8e-3 -capacitance [expr { 0.18e-3 * $scale }]
  }
  set_dont_use $dont_use_cells
}

# Databases written before the estimate's via figures were corrected carry
# the platform's, which the extraction would read.
proc set_via_resistance {} {
  global via_ohms
  set tech [ord::get_db_tech]
  foreach {layer ohms} $via_ohms {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# Metal2 and Metal3 carry the pin access, so global routing may fill only a
# third of Metal2 and a little over half of Metal3. The detailed router then
# finds room beside every pin and converges in a few passes.
proc routing_layers {} {
  global signal_layers
  set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.45
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

# Hold at the SRAM inputs is given 0.1 ns more than elsewhere in the flow's
# repairs. The SRAM clock pins sit late on long taps, and in run route-3 the
# extraction took 0.07 ns more from u_taps0.din_q[59] to u_taps1 than the
# global-route estimate, past the 0.05 ns margin.
proc sram_hold_margin {} {
  set clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend clock_pins [sta::find_pin "[$inst getName]/A_CLK"]
    }
  }
  set_clock_uncertainty -hold 0.15 $clock_pins
}

# The nets between ports and their buffers are held untouched (place.tcl),
# and antenna repair, which may put a diode on one, is the only step that
# needs them free. It runs between these two.
proc free_port_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isDoNotTouch] } {
      $net setDoNotTouch 0
      lappend nets $net
    }
  }
  return $nets
}

proc hold_port_nets { nets } {
  foreach net $nets {
    $net setDoNotTouch 1
  }
}

# repair_design leaves alone a net that case analysis holds constant, and
# so does the check of capacitance and fanout, but sign-off judges its slew
# in each mode. In run relayout-2 the net behind test_mode's port buffer, a
# buf_2 driving 0.70 pF to eight clock gates and four reset muxes across
# the die, passed every repair at 2.2 to 2.4 ns of slew and reached 2.675
# ns against 2.507 ns at the slow corner once the last pass had put two
# antenna diodes on it. The constraints hold test_mode at 0 (func.sdc), so
# its case analysis is lifted for the electrical repair alone and set again
# after it; the timing repairs still see it held.
proc repair_electrical { args } {
  set port [get_ports test_mode]
  unset_case_analysis $port
  repair_design {*}$args
  set_case_analysis 0 $port
}

proc load_stage { odb } {
  read_libraries
  read_db $odb
  read_constraints
}

proc write_stage { name } {
  global flow_dir
  write_db $flow_dir/$name.odb
}

# Fails on an endpoint that no clock or delay constrains.
proc check_constrained { tag } {
  global report_dir
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -generated_clocks -loops
  set messages [string trim [utl::teeStringEnd]]
  set file [open $report_dir/${tag}_check_setup.txt w]
  puts $file $messages
  close $file
  if { $messages ne "" } {
    utl::error FLW 2 "check_setup found unconstrained or unclocked paths, see ${tag}_check_setup.txt"
  }
}

# Fails when a supply net has a pin left off it or a disconnected grid.
proc check_supplies {} {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if { [llength $loose] > 0 } {
    utl::error FLW 3 "[llength $loose] supply pins unconnected, first: [lrange $loose 0 4]"
  }
}
