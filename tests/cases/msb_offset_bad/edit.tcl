# delays the rising copy's first-stage clock by 0.5 ns on its leaf wire
set stage [get_full_name [lindex [get_cells u_adc_port.u_msb.stage1*] 0]]
set pin [get_pins $stage/CLK]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
foreach corner {slow fast} {
  set_assigned_delay -net -scene $corner -from $driver -to $pin 0.5
}
