source [file dirname [info script]]/open.tcl
read_db $level_dir/cts/cts.odb

# CONSTRAINTS
# One corner a session, and no driving cells, so that the model's arcs hold
# neither the other corner's clock-to-output nor the clock port's driver.
# The views come from the clock tree database, so that the top starts with
# the partition's own clock latency before the partition is routed.
set ::env(SIGNOFF_MODE) func
set ::env(TIMING_MODEL_VIEW) 1
set ::clock_tree_built 1
read_sdc [file normalize $flow_dir/../constraints/$level.sdc]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $stage_dir/${level}_$corner.lib
if {$corner == "SS"} {
  source $flow_dir/lef.tcl
  write_partition_lef $stage_dir/$level.lef
}
