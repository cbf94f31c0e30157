set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/$::env(LEVEL).tcl
set level $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
set level_dir $::env(BUILD_DIR)/$level

# PARTITION VIEWS
# A partition is read from its final views once they exist, else from the
# abstract of its placed database.
proc partition_view {partition file} {
  set final_dir $::env(BUILD_DIR)/$partition/final
  if {[file exists $final_dir/done]} {
    return $final_dir/$file
  }
  return $::env(BUILD_DIR)/$partition/abstract/$file
}

# LIBERTY
source $platform_dir/liberty_suppressions.tcl
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

# Stages after placement set analysis_corners and time the slow and fast
# corners in one session.
if {[info exists analysis_corners]} {
  define_corners {*}$analysis_corners
  foreach name $analysis_corners {
    foreach lib [concat [stdcell_libs $name] $macro_libs] {
      read_liberty -corner $name $lib
    }
    foreach partition $partitions {
      read_liberty -corner $name [partition_view $partition ${partition}_$name.lib]
    }
  }
} else {
  foreach lib [concat [stdcell_libs $corner] $macro_libs] {
    read_liberty $lib
  }
  foreach partition $partitions {
    read_liberty [partition_view $partition ${partition}_$corner.lib]
  }
}
