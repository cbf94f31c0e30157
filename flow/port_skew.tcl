# PORT REGISTER CLOCK BALANCE
# Used by the ECO stage of a level that sets port_skew_balance, on extracted
# wires. The specification's clock limits hold every register on a port path
# within 5% of the period of the registers' mean clock arrival, at every
# corner. On the fifth pass's routed top, the network output registers behind
# their clock gate stood 49 ps before the mean at SS, and the spread port's
# flow-control registers, at the end of an 80 um clock wire in the west
# margin, 47 ps after it (50 ps at FF), where the tree's estimate at
# placement had put them 117 ps after it. Only extracted wires show where
# they stand, and a net that an edit touches loses them until it is routed
# again, so the offsets are measured once and each edit is chosen by the
# delay it was seen to add on that top, with estimated wires:
# - a clock gate whose port registers all stand more than the aim early at
#   SS gets a BUFx12 in front of its clock pin (+22.5 ps at SS, +14.0 at FF),
#   if its latest port register stays inside the aim;
# - an early port register that no gate edit serves gets a BUFx4 in front of
#   its clock pin (+31.6 ps at SS, +17.7 at FF), on the same condition;
# - the leaf buffer of a late port register becomes a BUFx12f in SLVT
#   (-18.6 ps at SS, -9.4 at FF, from a BUFx8 in LVT driving 12 registers).
# Port registers still late beyond the aim are reported. The ECO stage
# routes again every net whose pins changed.
# The aim is the limit less a guard for the step to routed wires.

set port_gate_delay {SS 22.5 FF 14.0}
set port_register_delay {SS 31.6 FF 17.7}
set port_leaf_master BUFx12f_ASAP7_75t_SL

# Inputs held constant in every mode of the specification (scan_en,
# test_mode) reach every register and are left out.
proc port_register_pins {clock constant_ports} {
  set ports {}
  foreach port [all_inputs -no_clocks] {
    if {[get_property $port direction] eq "input" && [get_full_name $port] ni $constant_ports} {
      lappend ports $port
    }
  }
  set registers {}
  set points [concat [get_fanout -from $ports -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]]
  foreach point $points {
    if {[catch {get_cells -of_objects $point} inst] || $inst eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst -filter "is_clock==1"] {
      dict set registers [get_full_name $pin] 1
    }
  }
  return $registers
}

# {pin_name {corner offset_ps}} for the port registers on the clock.
proc port_register_offsets {clock registers corners} {
  lassign [::clock_arrival::measure $clock] name pins means
  set offsets [dict create]
  dict for {pin corner_times} $pins {
    set full [get_full_name $pin]
    if {![dict exists $registers $full]} {
      continue
    }
    foreach corner $corners {
      dict set offsets $full $corner [sta::time_sta_ui [expr {[dict get $corner_times $corner] - [dict get $means $corner]}]]
    }
  }
  return $offsets
}

proc worst_offset {offsets} {
  set worst 0.0
  dict for {full corner_offsets} $offsets {
    foreach offset [dict values $corner_offsets] {
      set worst [expr {max($worst, abs($offset))}]
    }
  }
  return $worst
}

# The clock gate that a register's clock comes through, or "".
proc register_clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL" && [$net getFirstOutput] != "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc clock_buffer_before {iterm master name} {
  set inst [$iterm getInst]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set sta_pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
  insert_buffer -buffer_cell $master -net [get_nets -of_objects $sta_pin] -load_pins [list $sta_pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
}

proc shifted {offsets members delay} {
  foreach full $members {
    dict for {corner offset} [dict get $offsets $full] {
      dict set offsets $full $corner [expr {$offset + [dict get $delay $corner]}]
    }
  }
  return $offsets
}

proc balance_port_registers {clock constant_ports {guard 12.0}} {
  global port_gate_delay port_register_delay port_leaf_master
  set block [ord::get_db_block]
  set corners [dict keys $port_gate_delay]
  set aim [expr {0.05 * [get_property [get_clocks $clock] period] - $guard}]
  set registers [port_register_pins $clock $constant_ports]
  set offsets [port_register_offsets $clock $registers $corners]
  puts [format "port registers: %d on %s, worst %.1f ps from the mean, aim %.1f ps" \
    [dict size $offsets] $clock [worst_offset $offsets] $aim]

  set gates [dict create]
  set leaves [dict create]
  dict for {full corner_offsets} $offsets {
    set iterm [sta::sta_to_db_pin [sta::find_pin $full]]
    set gate [register_clock_gate $iterm]
    if {$gate ne ""} {
      dict lappend gates [$gate getName] $full
    }
    dict lappend leaves [[[$iterm getNet] getFirstOutput] getInst] $full
  }

  set index 0
  dict for {gate_name members} $gates {
    set early [lmap full $members {dict get $offsets $full SS}]
    if {[tcl::mathfunc::max {*}$early] >= -$aim} {
      continue
    }
    set moved [shifted $offsets $members $port_gate_delay]
    if {[tcl::mathfunc::max {*}[lmap full $members {tcl::mathfunc::max {*}[dict values [dict get $moved $full]]}]] > $aim} {
      continue
    }
    clock_buffer_before [[$block findInst $gate_name] findITerm CLK] BUFx12_ASAP7_75t_L port_clock_buffer_$index
    incr index
    set offsets $moved
    puts [format "port registers: clock buffer before gate %s, %d port registers %.1f to %.1f ps at SS" $gate_name \
      [llength $members] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
  }

  dict for {full corner_offsets} $offsets {
    if {[dict get $corner_offsets SS] >= -$aim} {
      continue
    }
    set moved [shifted $offsets [list $full] $port_register_delay]
    if {[tcl::mathfunc::max {*}[dict values [dict get $moved $full]]] > $aim} {
      continue
    }
    clock_buffer_before [sta::sta_to_db_pin [sta::find_pin $full]] BUFx4_ASAP7_75t_L port_clock_buffer_$index
    incr index
    set offsets $moved
    puts [format "port registers: clock buffer before %s, %.1f ps at SS" $full [dict get $corner_offsets SS]]
  }

  set faster [[ord::get_db] findMaster $port_leaf_master]
  dict for {leaf members} $leaves {
    set latest [tcl::mathfunc::max {*}[lmap full $members {tcl::mathfunc::max {*}[dict values [dict get $offsets $full]]}]]
    if {$latest <= $aim || ![regexp {^BUFx(4|8|12)_} [[$leaf getMaster] getName]]} {
      continue
    }
    puts [format "port registers: leaf %s from %s to %s, latest %.1f ps" [$leaf getName] \
      [[$leaf getMaster] getName] $port_leaf_master $latest]
    $leaf swapMaster $faster
  }
  puts [format "port registers: %d clock buffers; worst %.1f ps from the mean as predicted, leaf swaps aside" $index [worst_offset $offsets]]

  # On the eighth pass's rebuilt top, late port registers were moved up the
  # tree to a parent net, judged on the wires before the route: the
  # balance predicted the worst at 30.8 ps from the mean, and after the
  # moved clock nets were routed it read 200.8 ps, with hold at -197.0 ps at
  # FF. Those moves are taken out; a port register late beyond the aim after
  # its leaf's swap stays where it is and is reported.
  set late 0
  set offsets [port_register_offsets $clock $registers $corners]
  dict for {full corner_offsets} $offsets {
    set latest [tcl::mathfunc::max {*}[dict values $corner_offsets]]
    if {$latest > $aim} {
      incr late
      puts [format "port registers: %s stays %.1f ps after the mean" $full $latest]
    }
  }
  puts "port registers: $late beyond the aim after the balance"
  return {}
}
