# SCAN ENABLE
# The flow leaves scan_en free, so that hold repair also covers the shift
# paths from QN to SI; sign-off holds it by case analysis in each mode. It
# changes only in shift mode, whose 10 ns cover its setup, so the 909 ps
# cycle is not applied to it.
proc release_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# HOLD CELLS
# The scan chains need a hold delay at most SI pins. The HB delay cells,
# which the platform's dont-use list bars, are freed for hold repair: one of
# them replaces a string of small buffers.
proc allow_hold_cells {} {
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
}

# SUMMARY
# One line a step in timing.txt: setup at SS, hold at both corners, and the
# cells without fill, taps and macros. Worst paths go beside it.
proc write_summary {step} {
  global level stage_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  set figures {}
  foreach {corner side} {SS max SS min FF min} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]
    lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
  }
  set report [open $stage_dir/timing.txt a]
  puts $report [format "%s %s: setup SS worst %.1f ps TNS %.1f ps; hold SS worst %.1f ps TNS %.1f ps; hold FF worst %.1f ps TNS %.1f ps; cells %d, area %.1f um2" \
    $level $step {*}$figures $cells $area]
  close $report

  report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage_dir/paths_$step.txt
  report_checks -path_delay min -scenes FF -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $stage_dir/paths_$step.txt
}
