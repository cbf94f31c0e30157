set analysis_corners {SS FF}
source [file dirname [info script]]/open.tcl
source $flow_dir/timing.tcl

# RESUME
# The route stage writes global.odb after repair at global route, with the
# stage's input hash beside it in global.sha. A stage stopped in detailed
# routing whose inputs have not changed since restarts from that database.
set inputs_hash [string trim [read [set stamp [open $stage_dir/inputs.sha]]]]
close $stamp
set resume 0
if {[file exists $stage_dir/global.odb] && [file exists $stage_dir/global.sha]} {
  set stamp [open $stage_dir/global.sha]
  set resume [expr {[string trim [read $stamp]] eq $inputs_hash}]
  close $stamp
}
if {$resume} {
  puts "Resuming from global.odb, written with inputs $inputs_hash"
  read_db $stage_dir/global.odb
} else {
  file delete -force $stage_dir/timing.txt $stage_dir/global.sha
  read_db $level_dir/cts/cts.odb
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [file normalize $flow_dir/../constraints/$level.sdc]
release_scan_enable
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
allow_hold_cells
set_thread_count $threads

if {!$resume} {
  # GLOBAL ROUTE
  # M1 serves pin access only, and the detailed router keeps to these
  # layers. Overflow stops the stage: the congested gcells are in
  # congestion.rpt and the usage by layer at the end of run.log.
  set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
  # The first detailed route of the bank left most of its 5,910 violations
  # on M2 (eolKeepOut 1,506, recheck 964, shorts 503) and took 35 minutes a
  # pass, so M2 keeps half its capacity for pin access and M3 a third.
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4-$max_routing_layer 0.2

  # The partitions' abstracts block M1 to M6, and the global router also
  # blocks the last layer of its range above such an obstruction, which took
  # every M7 track over the partitions and left the top with 23,630 overflow.
  # The top's range therefore runs to M8, with no capacity on M8, and detailed
  # routing stops at M7.
  #
  # The top's own logic fills its channels and margins thinly, but the network
  # wiring funnels into 82 fold pins on 10 um of the strip's edge. With 20% of
  # M4 to M7 held back there, five iterations left 5,660 overflow, nearly all
  # on M6 and M5 where a layer was full and the gcell was not; with the full
  # capacity of M4 to M7 the route had none.
  if {$partitions != {}} {
    set_routing_layers -signal M2-M8 -clock M4-M8
    set_global_routing_layer_adjustment M4-M7 0.0
    set_global_routing_layer_adjustment M8 1.0
  }
  if {[catch {global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion.rpt -verbose} message]} {
    write_db $stage_dir/global_failed.odb
    error "global routing left overflow, see congestion.rpt: $message"
  }
  estimate_parasitics -global_routing
  write_summary global

  # REPAIR AT GLOBAL ROUTE
  # Slew and capacitance keep a margin for the step from global-route to
  # extracted wires: the fold's first sign-off found 48 pins and the top's
  # 64 over the 0.32 ns limit that repair here had passed. A level can set
  # the options of its own in route_repair_options.
  if {![info exists route_repair_options]} {
    set route_repair_options {-slew_margin 20 -cap_margin 10}
  }
  repair_design {*}$route_repair_options
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 5 -skip_last_gasp
  repair_timing -hold -hold_margin 10 -max_buffer_percent 40
  # Setup repair clones and resizes gates after the first slew repair.
  repair_design {*}$route_repair_options
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair_timing.rpt
  check_placement -verbose

  estimate_parasitics -global_routing
  write_summary repaired
  write_db $stage_dir/global.odb
  set stamp [open $stage_dir/global.sha w]
  puts $stamp $inputs_hash
  close $stamp
}

# Detailed routing rarely recovers more than a few tens of picoseconds. A
# level that is further short is still routed, so that every level reaches
# GDS and sign-off, and the miss is written beside the figures.
set setup_worst [sta::time_sta_ui [sta::worst_slack_scene SS max]]
if {!$resume && $setup_worst < -30.0} {
  set report [open $stage_dir/timing.txt a]
  puts $report [format "%s: setup at global route is %.1f ps, routed short; see paths_repaired.txt" $level $setup_worst]
  close $report
}

# DETAILED ROUTE
# Detailed routing runs on a thread count pinned for each level, eight
# unless the level sets route_threads, so that a run repeats. The bank came
# clean in five passes and the fold in seven, after two passes of 15 to 20
# minutes on one thread at 2 violations. Routing stops after eight passes,
# and what is left goes on to GDS, where sign-off's DRC judges it.
if {![info exists route_threads]} {
  set route_threads 8
}
set_thread_count $route_threads
if {$partitions != {}} {
  set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
}
detailed_route -output_drc $stage_dir/drc.rpt -drc_report_iter_step 10 -verbose 1 -droute_end_iter 8
set violations [drt::detailed_route_num_drvs]

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this only confirms that
# nothing is found; there is nothing to repair.
check_antennas -report_file $stage_dir/antenna.rpt

# DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $stage_dir/route.odb
write_def $stage_dir/route.def

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/route.spef
foreach corner $analysis_corners {
  read_spef -corner $corner $stage_dir/route.spef
}
write_summary routed
set report [open $stage_dir/timing.txt a]
puts $report "$level routed: $violations router violations"
close $report
report_design_area

