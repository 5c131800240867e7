# Signal wire estimate against extraction on a routed database: the routed
# wires are removed, the nets are routed globally as flow/route.tcl does, and
# the global-route and placement estimates are written as SPEF beside the
# extraction, with the slack of the worst endpoints under each.
source [file dirname [info script]]/../flow/common.tcl

set ::clock_tree_built 1
set out $::env(CAL_OUT)
file mkdir $out
load_stage $::env(CAL_DB)
set block [ord::get_db_block]

# extracted slack of the worst endpoints
read_spef $::env(CAL_SPEF)
set endpoints {}
set extracted {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0.5] {
  set pin [get_full_name [get_property $path endpoint]]
  lappend endpoints $pin
  dict set extracted $pin [get_property $path slack]
}

# global routes in place of the detailed ones
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $::env(CAL_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -allow_congestion

estimate_parasitics -global_routing -spef_file $out/global_route.spef
set routed {}
foreach pin $endpoints {
  dict set routed $pin [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0] slack]
}
estimate_parasitics -placement -spef_file $out/placement.spef
set placed {}
foreach pin $endpoints {
  dict set placed $pin [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0] slack]
}

set stream [open $out/endpoints.txt w]
puts $stream [format "%-60s %9s %9s %9s" endpoint placement global extracted]
foreach pin $endpoints {
  puts $stream [format "%-60s %9.3f %9.3f %9.3f" $pin [dict get $placed $pin] [dict get $routed $pin] [dict get $extracted $pin]]
}
close $stream
