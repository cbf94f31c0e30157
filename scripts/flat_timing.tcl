set root [file normalize [file dirname [info script]]/..]
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source $root/flow/common.tcl

# MODE, CORNER AND REPORT
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set output_dir $root/build/flat_timing
if {[info exists ::env(FLAT_OUT)]} {
  set output_dir [file normalize $::env(FLAT_OUT)]
}
set session_dir $output_dir/$mode/$corner
file mkdir $session_dir
set report [open $session_dir/report.txt w]

proc fail {message} {
  global report corner mode
  puts "FLAT TIMING FAILED at $corner, mode $mode: $message"
  puts $report "FLAT TIMING FAILED at $corner, mode $mode: $message"
  close $report
  exit 1
}

proc say {line} {
  global report
  puts $line
  puts $report $line
}

if {$mode ni {func shift}} {
  fail "mode $mode is not func or shift"
}
if {$corner ni {SS FF}} {
  fail "corner $corner is not SS or FF"
}
set checks [dict get {SS {setup hold} FF {hold}} $corner]
set failures {}

# INPUTS
# Each level is read from its sign-off run's layout and parasitics once they
# exist, else from the flow's final stage, which counts only once it is done.
# The sign-off run extracts one SPEF a corner.
set top roslyn_hfu
set partition_names {hfu_bank hfu_fold}
say "Flat timing of $top at $corner, mode $mode"
say ""
say [format "%-11s %-8s %s" level source files]
foreach level [concat $top $partition_names] {
  set key [string toupper $level]
  set signoff_dir $root/build/signoff/$level
  if {[file exists $signoff_dir/layout/final.v] && [file exists $signoff_dir/parasitics/$corner.spef]} {
    set origin($level) signoff
    set netlist($level) $signoff_dir/layout/final.v
    set spef($level) $signoff_dir/parasitics/$corner.spef
  } else {
    set origin($level) flow
    set netlist($level) $root/build/flow/$level/final/final.v
    set spef($level) $root/build/flow/$level/final/final.spef
  }
  if {[info exists ::env(${key}_NETLIST)]} {
    set origin($level) given
    set netlist($level) [file normalize $::env(${key}_NETLIST)]
  }
  if {[info exists ::env(${key}_SPEF)]} {
    set origin($level) given
    set spef($level) $::env(${key}_SPEF)
    if {$spef($level) ne "none"} {
      set spef($level) [file normalize $spef($level)]
    }
  }
  say [format "%-11s %-8s %s" $level $origin($level) $netlist($level)]
  say [format "%-11s %-8s %s" "" "" $spef($level)]
}
set constraints $root/constraints/$top.sdc
set constraints_origin project
if {[info exists ::env(FLAT_SDC)]} {
  set constraints [file normalize $::env(FLAT_SDC)]
  set constraints_origin given
}
say [format "%-11s %-8s %s" constraints $constraints_origin $constraints]
say ""

set missing {}
foreach level [concat $top $partition_names] {
  foreach file [list $netlist($level) $spef($level)] {
    if {$file ne "none" && (![file isfile $file] || [file size $file] == 0)} {
      lappend missing $file
    }
  }
  if {$origin($level) eq "flow" && ![file exists $root/build/flow/$level/final/done]} {
    lappend missing $root/build/flow/$level/final/done
  }
}
if {[llength $missing]} {
  fail "missing or empty: [join $missing {, }]"
}

foreach level [concat $top $partition_names] {
  if {$spef($level) eq "none"} {
    lappend failures "no parasitics read for $level"
    continue
  }

  # The header names the design, which catches a SPEF of another level
  # before it is read into the wrong instances.
  set channel [open $spef($level)]
  if {[file extension $spef($level)] eq ".gz"} {
    zlib push gunzip $channel
  }
  set design ""
  for {set line 0} {$line < 40 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design]} {
      break
    }
  }
  close $channel
  if {$design ne $level} {
    fail "SPEF $spef($level) names design '$design', not $level"
  }
}

# LIBERTY
suppress_msg 1212
foreach lib [concat [stdcell_libs $corner] $macro_libs] {
  if {![file isfile $lib]} {
    fail "Liberty $lib is missing"
  }
  read_liberty $lib
}

# NETLISTS
foreach level [concat $partition_names $top] {
  read_verilog $netlist($level)
}
if {[catch {link_design $top} linked]} {
  fail "$top does not link: $linked"
}
if {!$linked} {
  fail "$top does not link"
}

# The partitions must link as modules. A partition whose netlist defines
# another module is left as a black box, so every cell without Liberty other
# than the physical-only ones fails here.
set copies {}
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  set cell_name [get_property $cell ref_name]
  if {[get_property $cell is_hierarchical]} {
    if {$cell_name in $partition_names} {
      dict lappend copies $cell_name [get_full_name $cell]
    }
  } elseif {![dict exists $black_boxes $cell_name]} {
    dict set black_boxes $cell_name [expr {[llength [get_lib_cells -quiet */$cell_name]] == 0}]
  }
}
dict for {cell_name absent} $black_boxes {
  if {$absent && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell_name]} {
    fail "cell $cell_name has no timing view: a netlist is missing or of the wrong level"
  }
}
foreach partition $partition_names {
  if {![dict exists $copies $partition]} {
    fail "no instance of $partition is linked to its netlist"
  }
  say "$partition copies: [dict get $copies $partition]"
}
set instances [concat {*}[dict values $copies]]

# PARASITICS
# The top goes first. A partition's boundary nets join the top's networks at
# the partition pins, and reading the top afterwards would replace them.
if {$spef($top) ne "none" && ([catch {read_spef $spef($top)} read] || !$read)} {
  fail "SPEF $spef($top) could not be read: $read"
}
foreach instance $instances {
  set partition [get_property [get_cells $instance] ref_name]
  if {$spef($partition) ne "none" && ([catch {read_spef -path $instance $spef($partition)} read] || !$read)} {
    fail "SPEF $spef($partition) could not be read into $instance: $read"
  }
}

# Drivers that reach no load, such as an unused input port, need no
# network and are left out. Ten more is room for the odd net that extraction
# skips. A SPEF that does not belong to its netlist leaves thousands.
set annotation_limit 10
report_parasitic_annotation -report_unannotated > $session_dir/annotation.txt
set channel [open $session_dir/annotation.txt]
set annotation [split [read $channel] \n]
close $channel
set unannotated -1
set partial -1
set floating 0
foreach line $annotation {
  regexp {^Found (\d+) unannotated drivers} $line -> unannotated
  regexp {^Found (\d+) partially unannotated drivers} $line -> partial
  if {$unannotated >= 0 && $partial < 0 && [regexp {^ (\S+)$} $line -> driver]} {
    set object [get_ports -quiet $driver]
    if {![llength $object]} {
      set object [get_pins -quiet $driver]
    }
    if {[llength $object] && [llength [get_fanout -from $object -flat -pin_levels 1]] <= 1} {
      incr floating
    }
  }
}
if {$unannotated < 0 || $partial < 0} {
  fail "report_parasitic_annotation gave no counts"
}
set unannotated [expr {$unannotated - $floating}]
say "Drivers without parasitics: $unannotated and $floating without loads, partially annotated: $partial (limit $annotation_limit)"
if {$unannotated + $partial > $annotation_limit} {
  lappend failures "$unannotated drivers without parasitics and $partial partially annotated, see annotation.txt"
}
say ""

# CONSTRAINTS
# The top's SDC counts its port delays from the mean clock arrival, which
# needs the tree marked as built. TIMING_MODEL_VIEW would drop the drivers.
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(TIMING_MODEL_VIEW)
set ::clock_tree_built 1
if {[catch {read_sdc $constraints} message]} {
  fail "$constraints: $message"
}
set_propagated_clock [all_clocks]

# CLOCK GATES IN SHIFT MODE
# sta 3.1.0 turns off the unconditional CLK to GCLK arc of an ASAP7 ICG cell
# once one of its conditional arcs holds, and with SE at 1 the fall arc on
# "ENA + !ENA * SE" does. That arc is the cell's only rise arc, so every
# register behind the gate loses its rising clock. In shift mode SE is set to
# 0 on the gates' own pins, which leaves both conditions open while ENA is not
# constant and keeps the arc. GCLK then follows CLK with the same rising delay
# as with SE at 1, because ENA has no arc to GCLK. ENA keeps its setup and hold
# checks, whose tables under !SE equal the unconditional ones. The falling
# edge at GCLK takes all three fall arcs instead of the "ENA + !ENA * SE" one,
# up to 5 ps apart for ICGx1 and ICGx2, which matters only to a latch or a
# falling-edge register behind a gate. A gate whose ENA is constant under the
# case analysis loses the arc again, and its registers fail the clock arrival
# check below.
if {$mode eq "shift"} {
  set test_enables {}
  foreach gate [get_cells -hierarchical -quiet -filter is_clock_gate==1] {
    set enable [$gate find_pin SE]
    if {$enable eq "NULL"} {
      fail "clock gate [get_full_name $gate] ([get_property $gate ref_name]) has no SE pin"
    }
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      lappend test_enables $enable
    }
  }
  if {[llength $test_enables]} {
    set_case_analysis 0 $test_enables
  }
  say "Clock gates with SE at 1: [llength $test_enables], set to 0 on the gate pins to keep the rising CLK to GCLK arc"
}

# SCAN INPUTS
# In func mode every SI pin is a false path, although its paths start and end
# on one clock, because scan_en is held at 0 and the scan flop then takes D.
# An SI pin is excluded only once its own flop's SE is found constant at 0
# under the case analysis, and a flop whose SE is not keeps its SI checks and
# fails the run. In shift mode every SE must read 1, which also shows that the
# case on the clock gates' SE pins has stayed on those pins.
set scan_inputs {}
set unheld {}
foreach pin [get_pins -hierarchical -quiet */SI] {
  set enable [[get_cells -of_objects $pin] find_pin SE]
  set value X
  if {$enable ne "NULL"} {
    set value [sta::pin_sim_logic_value $enable]
  }
  if {$value eq "0"} {
    lappend scan_inputs $pin
  } else {
    lappend unheld [get_full_name $pin] $value
  }
}
set scan_flops [expr {[llength $scan_inputs] + [llength $unheld] / 2}]
if {$scan_flops == 0} {
  fail "no scan flip-flops found"
}
if {$mode eq "func"} {
  set listing [open $session_dir/scan_enable.txt w]
  foreach {pin value} $unheld {
    puts $listing "$pin SE $value"
  }
  close $listing
  if {[llength $scan_inputs]} {
    set_false_path -to $scan_inputs
  }
  say "Scan flip-flops: $scan_flops, SI excluded on [llength $scan_inputs] with SE held at 0"
  if {[llength $unheld]} {
    lappend failures "SE of [expr {[llength $unheld] / 2}] scan flip-flops is not held at 0, so their SI pins stay timed (first [lindex $unheld 0] at SE [lindex $unheld 1]), see scan_enable.txt"
  }
} else {
  set unshifted {}
  foreach pin $scan_inputs {
    lappend unshifted [get_full_name $pin] 0
  }
  foreach {pin value} $unheld {
    if {$value ne "1"} {
      lappend unshifted $pin $value
    }
  }
  set listing [open $session_dir/scan_enable.txt w]
  foreach {pin value} $unshifted {
    puts $listing "$pin SE $value"
  }
  close $listing
  say "Scan flip-flops: $scan_flops, SI timed on every one, SE held at 1 on [expr {$scan_flops - [llength $unshifted] / 2}]"
  if {[llength $unshifted]} {
    lappend failures "SE of [expr {[llength $unshifted] / 2}] scan flip-flops is not held at 1, so their chains do not shift (first [lindex $unshifted 0] at SE [lindex $unshifted 1]), see scan_enable.txt"
  }
}
say ""

# SLACK
say [format "%-6s %10s %12s %10s" check "worst ps" "TNS ps" violating]
set worst_paths {}
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violating [sta::endpoint_violation_count $side]
  if {![string is double -strict $worst] || ![string is double -strict $total] || ![string is integer -strict $violating]} {
    fail "$check slack could not be read"
  }
  # Slack stays infinite when no path is constrained.
  if {abs($worst) > 1e6} {
    fail "no constrained $check paths"
  }
  say [format "%-6s %10.1f %12.1f %10d" $check $worst $total $violating]
  if {$worst < 0} {
    lappend failures [format "%s slack %.1f ps, TNS %.1f ps, %d endpoints" $check $worst $total $violating]
  }

  # Path ends are freed by the next search, so they are printed at once.
  set lines {}
  foreach end [lrange [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] 0 4] {
    lappend lines [format "%8.1f  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  lappend worst_paths $check $lines
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $session_dir/paths_$check.txt
}
say ""

foreach {check lines} $worst_paths {
  say "Five worst $check paths at $corner, mode $mode"
  foreach line $lines {
    say $line
  }
  say ""
}

# REGISTER CLOCK ARRIVAL
# Clock arrival at every flip-flop on clk, early and late, in ps from the clk
# port. SRAMs and clock gates are left out, as in the mean that the SDCs
# count from. Every flip-flop in the design takes the rising edge.
# A clocked register without a rising arrival fails the run, because none of
# its checks are timed. This catches a clock gate that the shift mode
# workaround above leaves without its rising arc.
set arrival {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clock_names [lmap clock [get_property $pin clocks] {get_name $clock}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[llength $clock_names] && !([string is double -strict $early] && [string is double -strict $late]
      && max(abs($early), abs($late)) < 1e6)} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {$clock_names ne "clk"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[string match fakeregfile* [get_property $cell ref_name]]} {
    continue
  }
  dict set arrival [get_full_name $cell] [list $early $late]
}
if {[llength $unclocked]} {
  set listing [open $session_dir/unclocked_registers.txt w]
  puts $listing [join $unclocked \n]
  close $listing
  fail "[llength $unclocked] register clock pins see no rising clock edge, so their checks are not timed (first [lindex $unclocked 0]), see unclocked_registers.txt"
}

proc arrival_figures {registers} {
  global arrival
  set early {}
  set late {}
  set middle {}
  foreach register $registers {
    lassign [dict get $arrival $register] min max
    lappend early $min
    lappend late $max
    lappend middle [expr {($min + $max) / 2}]
  }
  return [list [llength $registers] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]]
}

# PORT REGISTERS
# Registers are found through each copy's pins, on both sides. The bank
# returns reach the fold partition's return registers with no top register
# between, so those count as outside. Scan pins are left out in both modes.
# They carry no function in func mode, and their shift budgets leave
# nanoseconds, on which skew at the boundary does not matter. clk is the
# clock itself.
set listing [open $session_dir/port_registers.txt w]
puts $listing [format "%-8s %-7s %-7s %9s %9s  %s" copy pins side "early ps" "late ps" register]
set sides {}
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set port [get_name $pin]
    if {$port eq "clk" || [string match scan_* $port]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set direction inputs
      set launch outside
      set capture inside
    } else {
      set direction outputs
      set launch inside
      set capture outside
    }
    set found [dict create $launch {} $capture {}]
    foreach start [get_fanin -to $pin -flat -startpoints_only -only_cells] {
      dict lappend found $launch [get_full_name $start]
    }
    foreach end [get_fanout -from $pin -flat -endpoints_only -only_cells] {
      dict lappend found $capture [get_full_name $end]
    }
    dict for {side registers} $found {
      foreach register $registers {
        set within [string match $instance/* $register]
        if {$within == ($side eq "inside") && [dict exists $arrival $register]} {
          dict set sides $instance $direction $side $register 1
        }
      }
    }
  }
}

# PORT REFERENCE
# The top's SDC counts its port delays from the mean over every register that
# it sees. Flat, that mean takes in the partitions' registers, while the top's
# own run sees only its own, which is the reference the hand-off states.
set own_registers {}
foreach register [dict keys $arrival] {
  set inside 0
  foreach instance $instances {
    if {[string match $instance/* $register]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    lappend own_registers $register
  }
}
if {![llength $own_registers]} {
  fail "no flip-flops of the top's own on clk"
}
lassign [arrival_figures $own_registers] count min max top_mean
lassign [arrival_figures [dict keys $arrival]] all_count min max all_mean
say [format "Mean clock arrival at %s, mode %s: the top's own %d registers %.1f ps, all %d registers %.1f ps" $corner $mode $count $top_mean $all_count $all_mean]
say ""

say "Clock arrival at the port registers at $corner, mode $mode (ps from the clk port)"
say [format "%-8s %-7s %-7s %9s %8s %8s %8s" copy pins side registers min max mean]
set reference {}
foreach instance $instances {
  set own [lsearch -all -inline -glob [dict keys $arrival] $instance/*]
  if {![llength $own]} {
    fail "no flip-flops on clk found in $instance"
  }
  lassign [arrival_figures $own] count min max mean
  dict set reference $instance $mean
  say [format "%-8s %-7s %-7s %9d %8.1f %8.1f %8.1f" $instance all inside $count $min $max $mean]
  foreach direction {inputs outputs} {
    foreach side {outside inside} {
      if {![dict exists $sides $instance $direction $side]} {
        fail "no $side registers found on the $direction of $instance"
      }
      set registers [dict keys [dict get $sides $instance $direction $side]]
      lassign [arrival_figures $registers] count min max side_mean
      dict set side_means $instance $direction $side $side_mean
      say [format "%-8s %-7s %-7s %9d %8.1f %8.1f %8.1f" $instance $direction $side $count $min $max $side_mean]
      foreach register $registers {
        lassign [dict get $arrival $register] early late
        puts $listing [format "%-8s %-7s %-7s %9.1f %9.1f  %s" $instance $direction $side $early $late $register]
      }
    }
  }
}
close $listing
say ""

# BOUNDARY SKEW
# The port budgets count both sides of a boundary from the mean clock arrival
# of the partition's registers, so they assume no skew there. Each register
# outside is held to that mean within 20 ps, because the budgets hand out the
# whole 879 ps of the cycle after uncertainty and keep only the 20 ps of the
# 180 ps that an output keeps for about 160 ps of scan flop, inverter and port
# buffer.
set skew_limit 20.0
say "Boundary skew at $corner, mode $mode, against each copy's mean (ps, limit $skew_limit on every outside register)"
say [format "%-8s %-7s %9s %8s %8s %8s %8s  %s" copy pins "copy mean" inside outside lowest highest result]
foreach instance $instances {
  set mean [dict get $reference $instance]
  foreach direction {inputs outputs} {
    set offsets {}
    foreach register [dict keys [dict get $sides $instance $direction outside]] {
      lassign [dict get $arrival $register] early late
      lappend offsets [expr {($early + $late) / 2 - $mean}]
    }
    set lowest [tcl::mathfunc::min {*}$offsets]
    set highest [tcl::mathfunc::max {*}$offsets]
    set inside [expr {[dict get $side_means $instance $direction inside] - $mean}]
    set outside [expr {[dict get $side_means $instance $direction outside] - $mean}]
    set result met
    if {max(abs($lowest), abs($highest)) > $skew_limit} {
      set result exceeded
      lappend failures [format "%s %s: outside registers %.1f to %.1f ps from the copy's mean, limit %.1f ps" \
        $instance $direction $lowest $highest $skew_limit]
    }
    say [format "%-8s %-7s %9.1f %8.1f %8.1f %8.1f %8.1f  %s" \
      $instance $direction $mean $inside $outside $lowest $highest $result]
  }
}
say ""

# RESET LINK ORDER
# An APB reset clears the command toggle and raises the reset link's request
# from one pclk edge. The toggle passes three clk stages and the request two,
# so the request is seen first only while it reaches its first stage less
# than one clk cycle after the toggle reaches its own. Each arrival is taken
# against its stage's clock arrival, the request late and the toggle early,
# and the request may trail by half a clk period at most.
if {$mode eq "func"} {
  set link_limit [expr {[get_property [get_clocks clk] period] / 2.0}]
  if {[info exists ::env(LINK_ORDER_LIMIT_PS)]} {
    set link_limit $::env(LINK_ORDER_LIMIT_PS)
  }
  set link_position {}
  foreach {name pattern side} {
    request u_core_control.u_link.u_request_sync.first_stage* max
    toggle u_core_control.u_command_sync.first_stage* min
  } {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} {
      fail "[llength $cells] cells match $pattern, not one"
    }
    set data_pin [get_pins -quiet [get_full_name $cells]/D]
    set clock_pin [get_pins -quiet [get_full_name $cells]/CLK]
    if {![llength $data_pin] || ![llength $clock_pin]} {
      fail "[get_full_name $cells] has no D or CLK pin"
    }

    # Its D pin also sees the clk side's clear, so only the pclk path counts.
    set ends [find_timing_paths -from [get_clocks pclk] -to $data_pin -path_delay $side -unconstrained -group_path_count 1]
    if {[llength $ends] != 1} {
      fail "[llength $ends] pclk paths found to [get_full_name $data_pin], not one"
    }
    set start [get_full_name [get_property [lindex $ends 0] startpoint]]
    set data_time [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
    set clock_time [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $data_time] || ![string is double -strict $clock_time]} {
      fail "no arrival at [get_full_name $data_pin] or [get_full_name $clock_pin]"
    }
    dict set link_position $name [expr {$data_time - $clock_time}]
    say [format "Reset link order at %s: %s from %s reaches %s at %.1f ps (%s), its stage clocked at %.1f ps" \
      $corner $name $start [get_full_name $data_pin] $data_time [dict get {max late min early} $side] $clock_time]
  }
  set trail [expr {[dict get $link_position request] - [dict get $link_position toggle]}]
  set result met
  if {$trail > $link_limit} {
    set result exceeded
    lappend failures [format "the reset link request trails the command toggle by %.1f ps, limit %.1f ps" $trail $link_limit]
  }
  say [format "Reset link order at %s: the request trails the toggle by %.1f ps (limit %.1f ps), %s" $corner $trail $link_limit $result]
  say ""
}

# RESULT
if {[llength $failures]} {
  foreach failure $failures {
    say "FLAT TIMING FAILED at $corner, mode $mode: $failure"
  }
  close $report
  exit 1
}
say "FLAT TIMING PASSED at $corner, mode $mode"
close $report
