source [file dirname [info script]]/common.tcl

set view $::env(VIEW)
set view_dir $flow_dir/views
file mkdir $view_dir
set ::clock_tree_built 1

# parasitics and abstract
# The kit's one set of extraction rules gives the typical SPEF, and the slow
# and fast ones scale its capacitance by 1.12 and 0.88, as sign-off's
# corners do (run calib-2).
if { $view eq "parasitics" } {
  load_stage $flow_dir/8_final.odb
  set_via_resistance
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $view_dir/inbound_tx.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $view_dir/inbound_tx_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $view_dir/inbound_tx_fast.spef
  write_abstract_lef -bloat_occupied_layers $view_dir/inbound_tx.lef
  exit
}

# one corner a session
# With several corners loaded, a timing model takes the slow corner's
# clock-to-output at every corner and hides hold misses at the next level.
set corner $::env(CORNER)
set mode $::env(MODE)
set stdcell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_lib_suffix(typ) typ_1p20V_25C
if { ![info exists stdcell_lib($corner)] } {
  utl::error FLW 70 "no libraries for corner $corner"
}
read_liberty $stdcell_lib($corner)
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_lib_suffix($corner).lib
}
read_db $flow_dir/8_final.odb

# The constraints place the port budgets at the mean clock arrival, so the
# parasitics are read ahead of them.
if { $corner eq "typ" } {
  read_spef $view_dir/inbound_tx.spef
} else {
  read_spef $view_dir/inbound_tx_$corner.spef
}

# The timing model would count the input driving cell into every arc, so the
# Liberty views are written from a copy of the constraints without it.
set sdc_files $::env(SDC_FILES)
if { $view eq "liberty" } {
  set sdc_copy $view_dir/${mode}_no_drive.sdc
  set output [open $sdc_copy w]
  foreach sdc $sdc_files {
    set input [open $sdc]
    foreach line [split [read $input] \n] {
      if { ![regexp {^\s*set_driving_cell\M} $line] } {
        puts $output $line
      }
    }
    close $input
  }
  close $output
  set sdc_files [list $sdc_copy]
}
foreach sdc $sdc_files {
  read_sdc $sdc
}

if { $view eq "liberty" } {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name inbound_tx_$corner -cell_name inbound_tx $view_dir/inbound_tx_$corner.lib

  # The timing model lists the supplies as plain inputs. They become pg_pin
  # groups, so that the next level reads them as supplies.
  set voltage [dict get {slow 1.08 typ 1.20 fast 1.32} $corner]
  set file $view_dir/inbound_tx_$corner.lib
  set stream [open $file]
  set text [read $stream]
  close $stream
  set text [regsub {nom_voltage\s*:\s*[0-9.]+;} $text "&\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);"]
  foreach {pin type} {VDD primary_power VSS primary_ground} {
    set text [regsub "pin\\(\"$pin\"\\) \\{\[^\}\]*\\}" $text "pg_pin(\"$pin\") \{\n      voltage_name : $pin;\n      pg_type : $type;\n    \}"]
  }
  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
  exit
}

# slack per clock
set stream [open $report_dir/timing_${mode}_$corner.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set slack {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1 -slack_max 1e30]
    lappend slack [expr { [llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none" }]
  }
  set line [format "%-6s %-5s %-8s setup %8s ns  hold %8s ns" $mode $corner $name {*}$slack]
  puts $line
  puts $stream $line
}
close $stream
report_checks -path_delay max -group_path_count 5 -digits 3 > $report_dir/timing_${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/timing_${mode}_${corner}_hold.txt

# The constraints as read, with every reference pin resolved, are the
# hand-off copy of the mode.
if { $corner eq "slow" } {
  write_sdc -no_timestamp $view_dir/inbound_tx_$mode.sdc
}
