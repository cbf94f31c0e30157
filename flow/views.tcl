source [file dirname [info script]]/open.tcl
read_db $stage_dir/final.odb

# CONSTRAINTS
# One corner a session and no driving cells, as for the placed abstract.
set ::env(SIGNOFF_MODE) func
set ::env(TIMING_MODEL_VIEW) 1
set ::clock_tree_built 1
read_sdc [file normalize $flow_dir/../constraints/$level.sdc]
read_spef $stage_dir/final.spef

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $stage_dir/${level}_$corner.lib
if {$corner == "SS"} {
  source $flow_dir/lef.tcl
  write_partition_lef $stage_dir/$level.lef
}
