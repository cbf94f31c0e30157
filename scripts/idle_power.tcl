source [file dirname [info script]]/../flow/common.tcl

# LIBERTY
foreach lib [concat [stdcell_libs TT] $macro_libs] {
  read_liberty $lib
}

# NETLISTS
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design roslyn_hfu

# PARASITICS
# Each partition copy takes its own level's SPEF under its instance name.
if {$::env(SPEF_TOP) ne ""} {
  read_spef $::env(SPEF_TOP)
}
foreach {partition spef} [list hfu_bank $::env(SPEF_BANK) hfu_fold $::env(SPEF_FOLD)] {
  if {$spef eq ""} {
    continue
  }
  foreach instance [get_cells -filter "ref_name == $partition"] {
    read_spef -path [get_full_name $instance] $spef
  }
}
if {"$::env(SPEF_TOP)$::env(SPEF_BANK)$::env(SPEF_FOLD)" ne ""} {
  report_parasitic_annotation > $::env(OUT_DIR)/parasitics.txt
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
read_sdc [file dirname [info script]]/../constraints/roslyn_hfu.sdc

# ACTIVITY
read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation > $::env(OUT_DIR)/annotation.txt

# POWER
report_power -digits 6 > $::env(OUT_DIR)/power.txt
report_power -digits 6 -instances [get_cells -filter "ref_name =~ hfu_*"] > $::env(OUT_DIR)/partitions.txt
