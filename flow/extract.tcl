source [file dirname [info script]]/common.tcl

# extraction of a routed stage for the ECO that follows it
# The kit's OpenRCX rules give one set of parasitics. Sign-off's slow and
# fast corners scale its capacitance by 1.12 and 0.88 (run calib-2), and so
# do the two corner files here. The extraction runs in a session of its own,
# since it drops the router's patches from the database in memory, and the
# ECO then reads the routed database as written. Each adjustment scales the
# extracted values, not the last adjustment's.
set stage $::env(STAGE)
read_physical_libraries
read_db $flow_dir/$stage.odb
set_via_resistance
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $flow_dir/$stage.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $flow_dir/${stage}_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $flow_dir/${stage}_fast.spef
