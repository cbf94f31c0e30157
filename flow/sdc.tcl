source [file dirname [info script]]/open.tcl
read_db $stage_dir/final.odb

# RESOLVED CONSTRAINTS
# The hand-off SDC holds the values that the project's SDC computes from
# the tree, one file a mode.
set mode $::env(MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [file normalize $flow_dir/../constraints/$level.sdc]
write_sdc -no_timestamp -digits 1 $stage_dir/${level}_$mode.sdc
