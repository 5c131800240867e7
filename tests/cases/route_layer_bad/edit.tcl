# Bad input for scripts/check_floorplan.tcl on a routed database: the signal
# layers end at Metal4, so the routed Metal5 wires break the layer check.
set signal_layers {Metal2 Metal4}
