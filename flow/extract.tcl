source [file dirname [info script]]/common.tcl

# extraction of a routed stage for the ECO that follows it
# The kit's OpenRCX rules give one set of parasitics for every corner. The
# extraction runs in a session of its own, since it drops the router's patches
# from the database in memory, and the ECO then reads the routed database as
# written.
set stage $::env(STAGE)
read_physical_libraries
read_db $flow_dir/$stage.odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $flow_dir/$stage.spef
