set analysis_corners {SS FF}
source [file dirname [info script]]/open.tcl
source $flow_dir/timing.tcl
file delete -force $stage_dir/timing.txt
set routed_stage route
if {[info exists ::env(ROUTED_STAGE)]} {
  set routed_stage $::env(ROUTED_STAGE)
}
read_db $level_dir/$routed_stage/$routed_stage.odb

# FILL
# Plain fillers only: decap cells placed after routing can break the
# spacing to M1 wires.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# DATABASE AND NETLIST
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/final.spef
foreach corner $analysis_corners {
  read_spef -corner $corner $stage_dir/final.spef
}

# CONSTRAINTS
# Read after the extracted wires, because the SDC picks each port's reference
# register from the clock arrivals that it sees. Read before them, the
# ninth pass's top summary put a spread input at -51.4 ps where sign-off
# read -1.7 ps.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [file normalize $flow_dir/../constraints/$level.sdc]
release_scan_enable
write_summary final
report_design_area
