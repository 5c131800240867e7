source [file dirname [info script]]/common.tcl

set mode $::env(MODE)

# after the tree the SDC takes the clocks as propagated
set stage 5_place
if { [info exists ::env(STAGE)] } {
  set stage $::env(STAGE)
  set ::clock_tree_built 1
}
load_stage $flow_dir/$stage.odb
estimate_parasitics -placement

if { $stage ne "5_place" } {
  set mode ${stage}_$mode
}
check_constrained $mode

# per clock at the slow corner
set stream [open $report_dir/${mode}_timing.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -scenes slow \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30]
  if { [llength $paths] == 0 } {
    puts $stream [format "%-8s no paths" $name]
    continue
  }
  set wns [get_property [lindex $paths 0] slack]
  set tns 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $slack < 0 } {
      set tns [expr { $tns + $slack }]
      incr failing
    }
  }
  set line [format "%-8s wns %8.3f ns  tns %10.3f ns  failing endpoints %d" $name $wns $tns $failing]
  puts $line
  puts $stream $line
}
close $stream

report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $report_dir/${mode}_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  > $report_dir/${mode}_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $report_dir/${mode}_hold.txt
