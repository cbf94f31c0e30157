set level $::env(LEVEL)
set corner $::env(CORNER)
set check_dir $::env(CHECK_DIR)

read_liberty $::env(HANDOFF_DIR)/$level/${level}_$corner.lib
read_verilog $check_dir/wrapper.v
link_design ${level}_model
read_sdc $check_dir/plain.sdc

# ROUTED SLACKS
set routed {}
set channel [open $check_dir/ports_routed.txt]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 4 || [lindex $line 1] ni {input output}} {
    error "unreadable line in ports_routed.txt: $line"
  }
  dict set routed [lindex $line 0] [lrange $line 1 end]
}
close $channel

# LIMITS
# Tree figures and input arcs are the routed paths' own, so they agree to
# rounding. At outputs the abstract can only be optimistic: its
# clock-to-output table is the driver's, shifted to the routed arrival at the
# port net's own load, so the 5 fF outside is added without the net's share;
# and it holds the late clock-to-output figure for early paths too, so hold
# slack at outputs is overstated by the early and late paths' spread.
set limits {input,setup {-0.5 0.5} input,hold {-0.5 0.5} output,setup {-0.5 10.0} output,hold {-0.5 40.0}}

# Port faults are printed ten at a time at most.
set failed 0
set faults 0
proc fault {message} {
  global failed faults level corner
  set failed 1
  if {[incr faults] <= 10} {
    puts "$level $corner: $message"
  }
}

set compared 0
set untimed 0
set differences {}
set ports [get_ports *]
if {[llength $ports] != [dict size $routed]} {
  fault "the abstract has [llength $ports] ports, the routed partition [dict size $routed]"
}
foreach port $ports {
  set name [get_name $port]
  if {$name == "clk"} continue
  if {![dict exists $routed $name]} {
    fault "port $name is not in the routed partition"
    continue
  }
  lassign [dict get $routed $name] direction routed_setup routed_hold
  if {$direction != [get_property $port direction]} {
    fault "$name is an $direction of the routed partition"
    continue
  }
  foreach check {setup hold} routed_slack [list $routed_setup $routed_hold] model_slack [list [get_property $port slack_max] [get_property $port slack_min]] {
    if {$routed_slack == "INF" && $model_slack == "INF"} {
      incr untimed
      continue
    }
    if {$routed_slack == "INF" || $model_slack == "INF"} {
      fault "$name $check is timed on one side only (routed $routed_slack, abstract $model_slack)"
      continue
    }
    dict lappend differences $direction,$check [list [expr {$model_slack - $routed_slack}] $name]
    incr compared
  }
}

# FIGURES
if {$faults > 10} {
  puts "$level $corner: [expr {$faults - 10}] more port faults"
}
foreach {key limit} $limits {
  lassign [split $key ,] direction check
  lassign $limit lower upper
  if {![dict exists $differences $key]} {
    puts "$level $corner: no $direction port was compared for $check"
    set failed 1
    continue
  }
  set values [lsort -real -index 0 [dict get $differences $key]]
  lassign [lindex $values 0] low low_port
  lassign [lindex $values end] high high_port
  set verdict [expr {$low >= $lower && $high <= $upper ? "pass" : "FAIL"}]
  if {$verdict == "FAIL"} {
    set failed 1
  }
  set where [expr {abs($low) > abs($high) ? $low_port : $high_port}]
  puts [format "%-10s %s ports %-6s %-5s abstract minus routed slack %+6.2f to %+6.2f ps over %3d ports (%s), limits %+.1f to %+.1f %s" \
    $level $corner $direction $check $low $high [llength $values] $where $lower $upper $verdict]
}
puts [format "%-10s %s ports %d checks untimed on both sides (ports that reach no pin)" $level $corner $untimed]
if {$compared == 0} {
  puts "$level $corner: no port was compared"
  set failed 1
}
exit $failed
