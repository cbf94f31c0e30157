source [file dirname [info script]]/open.tcl
read_db $level_dir/place/placed.odb
set ::env(SIGNOFF_MODE) func
read_sdc [file normalize $flow_dir/../constraints/$level.sdc]
source $platform_dir/setRC.tcl
# The platform leaves M8 and M9 without resistance, which stops the grid check.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement
set failures {}

# CONSTRAINTS
# An SDC query that matches nothing shows as a "not found" warning, which the
# Makefile looks for in this log.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  lappend failures "check_setup reports unconstrained endpoints, unclocked registers, loops or clock faults"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "CHECK FAILED: $failure"
  }
  exit 1
}
puts "CHECKS PASSED: constraints, macro placement and supplies of $level"
