set analysis_corners {SS FF}
source [file dirname [info script]]/open.tcl
source $flow_dir/timing.tcl
file delete -force $stage_dir/timing.txt
read_db $level_dir/route/route.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [file normalize $flow_dir/../constraints/$level.sdc]
release_scan_enable
source $platform_dir/setRC.tcl
foreach corner $analysis_corners {
  read_spef -corner $corner $level_dir/route/route.spef
}
set_dont_use $dont_use_cells
allow_hold_cells
set_thread_count $threads
write_summary routed

# REPAIR ON THE ROUTED DATABASE
# Extracted wires gave the top slew misses on long nets to the partitions and
# hold misses that repair at global route had not seen. Every cell as routed
# stays where it is, so that only new and resized cells are legalised and only
# the nets they touch are routed again.
set block [ord::get_db_block]
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin 10 -max_buffer_percent 40

set touched {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  incr added
  if {[$inst getPlacementStatus] == "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] == "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $added new or resized cells, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
check_placement -verbose

# DETAILED ROUTE
set_thread_count 8
if {$partitions != {}} {
  set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
}
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1 -droute_end_iter 8
set violations [drt::detailed_route_num_drvs]
write_db $stage_dir/eco.odb

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/eco.spef
foreach corner $analysis_corners {
  read_spef -corner $corner $stage_dir/eco.spef
}
write_summary eco
set report [open $stage_dir/timing.txt a]
puts $report "$level eco: $added cells added or resized, $violations router violations"
close $report
