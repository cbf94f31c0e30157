set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/$::env(LEVEL).tcl
set level $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
set level_dir $::env(BUILD_DIR)/$level

# LIBERTY
source $platform_dir/liberty_suppressions.tcl
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
foreach lib [concat [stdcell_libs $corner] $macro_libs] {
  read_liberty $lib
}
foreach partition $partitions {
  read_liberty $::env(BUILD_DIR)/$partition/abstract/${partition}_$corner.lib
}
