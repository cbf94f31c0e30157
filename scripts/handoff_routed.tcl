set check_dir $::env(CHECK_DIR)
set handoff_dir $::env(HANDOFF_DIR)
source [file normalize [file dirname [info script]]/../flow/open.tcl]
read_db $level_dir/final/final.odb
read_spef $handoff_dir/$level/${level}_$corner.spef

# PORT TIMING WITHOUT BUDGETS
# Both this session and the abstract's read the same plain constraints:
# every port at zero delay from the clock's edge at its source, no driver
# and the 5 fF load. The slacks then differ only by the abstract's arcs.
if {$::env(CHECK_PART) == "ports"} {
  set plain [open $check_dir/plain.sdc w]
  puts $plain "create_clock -name clk -period 909 \[get_ports clk\]"
  puts $plain "set_propagated_clock \[get_clocks clk\]"
  puts $plain "set_clock_uncertainty -setup 30 \[get_clocks clk\]"
  puts $plain "set_clock_uncertainty -hold 8 \[get_clocks clk\]"
  puts $plain "set_case_analysis 0 \[get_ports scan_en\]"
  puts $plain "set_input_delay 0 -clock clk \[all_inputs -no_clocks\]"
  puts $plain "set_output_delay 0 -clock clk \[all_outputs\]"
  puts $plain "set_load 5 \[all_outputs\]"
  close $plain
  read_sdc $check_dir/plain.sdc

  set result [open $check_dir/ports_routed.txt w]
  set directions {}
  set bits {}
  foreach port [get_ports *] {
    set name [get_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    # A port that reaches no pin has no arc in the abstract.
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net == "NULL" || [llength [$net getITerms]] == 0} {
      puts $result "$name $direction INF INF"
    } else {
      puts $result "$name $direction [get_property $port slack_max] [get_property $port slack_min]"
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      dict set directions $base $direction
      dict lappend bits $base $index
    } else {
      dict set directions $name $direction
    }
  }
  close $result

  # WRAPPER AROUND THE ABSTRACT
  set wrapper [open $check_dir/wrapper.v w]
  puts $wrapper "module ${level}_model ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    if {[dict exists $bits $name]} {
      set indices [dict get $bits $name]
      puts $wrapper "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
    } else {
      puts $wrapper "  $direction $name;"
    }
  }
  puts $wrapper "  $level abstract ([join [lmap name [dict keys $directions] {format .%s(%s) $name $name}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  exit
}

# CONSTRAINTS AS THE VIEWS SESSION READS THEM
set ::env(SIGNOFF_MODE) func
set ::env(TIMING_MODEL_VIEW) 1
set ::clock_tree_built 1
read_sdc [file normalize $flow_dir/../constraints/$level.sdc]

set result [open $check_dir/tree.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set line [format "%-10s %s mean %-4s %7.2f (port reference, derated)" $level $corner $name [mean_clock_arrival $name]]
  puts $line
  puts $result $line
}

# CLOCK TREE WITHOUT DERATES
# write_timing_model sets the derates aside while it writes the model, so the
# tree is measured without them. The abstract comes from this database at
# this corner, so its figures must match to the Liberty file's rounding.
set tree_limit 0.5
foreach side {-early -late} {
  set_timing_derate $side -cell_delay 1.0
  set_timing_derate $side -net_delay 1.0
  foreach macro $macro_names {
    set_timing_derate $side -cell_delay 1.0 [get_lib_cells -quiet */$macro]
  }
}

# Liberty clock tree figures of a partition: {rise_min fall_min rise_max fall_max}
proc liberty_tree {file pin} {
  set text [read [set channel [open $file]]]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$file has no pin $pin"
  }
  set figures {}
  foreach type {min max} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\);}]
    if {![regexp -start $start $pattern $text -> rise fall]} {
      error "$file: no ${type}_clock_tree_path on pin $pin"
    }
    lappend figures $rise $fall
  }
  return $figures
}

# A partition instance in the top counts with its clock pin's arrival plus
# the partition's own tree from its Liberty, as the latency report does.
set internal {}
foreach partition $partitions {
  dict set internal $partition [liberty_tree $handoff_dir/$partition/${partition}_$corner.lib clk]
}

set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set offsets {0 0 0 0}
  if {[dict exists $internal $cell]} {
    set offsets [dict get $internal $cell]
  }
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    set half [expr {[get_property $clock period] / 2.0}]
    lassign $offsets rise_min fall_min rise_max fall_max
    dict lappend sinks $name,rise,min [expr {[get_property $pin arrival_min_rise] + $rise_min}]
    dict lappend sinks $name,fall,min [expr {[get_property $pin arrival_min_fall] - $half + $fall_min}]
    dict lappend sinks $name,rise,max [expr {[get_property $pin arrival_max_rise] + $rise_max}]
    dict lappend sinks $name,fall,max [expr {[get_property $pin arrival_max_fall] - $half + $fall_max}]
  }
}
if {![dict size $sinks]} {
  error "no clock sinks found in $level"
}
set failed 0
set abstract {}
if {$level in {hfu_bank hfu_fold}} {
  lassign [liberty_tree $handoff_dir/$level/${level}_$corner.lib clk] rise_min fall_min rise_max fall_max
  set abstract [dict create clk,rise,min $rise_min clk,fall,min $fall_min clk,rise,max $rise_max clk,fall,max $fall_max]
}
dict for {key values} $sinks {
  lassign [split $key ,] name edge side
  set routed [tcl::mathfunc::$side {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "%-10s %s tree %-4s %s %s routed %7.2f mean %7.2f over %d sinks" $level $corner $name $edge $side $routed $mean [llength $values]]
  if {[dict exists $abstract $key]} {
    set difference [expr {[dict get $abstract $key] - $routed}]
    set verdict [expr {abs($difference) <= $tree_limit ? "pass" : "FAIL"}]
    append line [format " abstract %7.2f difference %+.2f limit %.1f %s" [dict get $abstract $key] $difference $tree_limit $verdict]
    if {$verdict == "FAIL"} {
      set failed 1
    }
  }
  puts $line
  puts $result $line
}
close $result
if {$level in {hfu_bank hfu_fold} && [dict size $abstract] != 4} {
  error "$level: the abstract's tree figures were not all compared"
}
if {$failed} {
  exit 1
}
