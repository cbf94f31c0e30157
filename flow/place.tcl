source [file dirname [info script]]/open.tcl
read_db $level_dir/pdn/pdn.odb
set ::env(SIGNOFF_MODE) func
read_sdc [file normalize $flow_dir/../constraints/$level.sdc]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell [lindex $buffer_cell 0]

# GLOBAL PLACEMENT
# A first pass without pins finds where each port's logic lands; the pins are
# then placed again on their edges beside it, and the second pass is timing driven.
global_placement -skip_io -density $place_density -pad_left 1 -pad_right 1
source $flow_dir/pins.tcl
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
write_db $stage_dir/global.odb

# SCAN STITCHING
source $flow_dir/stitch.tcl

# REPAIR
# A setup pass follows the electrical repair, because the single-drive scan
# flops otherwise carry long port and queue wires on their own.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
# Timing repair swaps thresholds, so the SLVT share is counted again here.
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set cell_total [tcl::mathop::+ {*}[dict values $counts]]
set slvt_share [expr {double([dict get $counts SL]) / $cell_total}]

estimate_parasitics -placement
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set report [open $stage_dir/timing.txt w]
puts $report [format "%s placed, SS func: worst slack %.1f ps, WNS %.1f ps, TNS %.1f ps; cells %d, LVT %d, RVT %d, SLVT %d (%.1f%%)" \
  $level $worst [expr {min($worst, 0.0)}] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $cell_total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * $slvt_share}]]
close $report
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage_dir/paths.txt
report_design_area

write_db $stage_dir/placed.odb
write_def $stage_dir/placed.def
write_verilog $stage_dir/placed.v

if {$slvt_share > $slvt_share_limit} {
  error [format "SLVT share %.1f%% is above the specification's 25%%" [expr {100.0 * $slvt_share}]]
}
