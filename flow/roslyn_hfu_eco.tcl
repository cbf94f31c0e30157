# ECO STAGE OF THE TOP
# Read by flow/eco.tcl alone, after flow/port_skew.tcl.

# PORT REGISTER CLOCK BALANCE
# The ECO stage moves the clock of port registers that stand too far from
# the mean on extracted wires (flow/port_skew.tcl): the clock, the inputs
# held constant in every mode, and the guard that the aim keeps below the
# limit. On the ninth pass's top, with the default guard of 12 ps (aim
# 33.5 ps), the balance put a BUFx12 in front of a clock gate whose 47 port
# registers stood 37.8 to 40.7 ps early at SS, and BUFx4s in front of 47
# early spread-port, drain and network output registers, all within 45.5 ps
# limit. Behind its BUFx4, noc_out_flit[18] then captured the fold's output
# 14.3 ps short of hold at FF, the worst of the fold's outputs after the
# useful-skew step had also moved the fold's clock pin (flow/eco.tcl no
# longer does), and the delay cells that repair put on those nets were
# routed up to 330 um round. A guard of 4 ps leaves registers within
# 41.5 ps of the mean where they are; on that routed top it put no buffer
# in and swapped the same two leaves.
set port_skew_balance {clk {scan_en test_mode} 4.0}

# LATE PORT REGISTERS
# On the tenth pass's top the balance swapped the two west-margin leaves of
# the spread ports' flow-control registers (clkbuf_leaf_0 and _52, BUFx8 in
# LVT) to a BUFx12f in SLVT, and after the ECO's route those 12 of the 940
# port registers still stood up to 48.4 ps after the mean at FF and 46.7 ps
# at TT, against 45.5 ps (g_spread[1].u_port.main_valid). Read on the
# eleventh pass's routed and ECO databases (the same figures), the swap
# took the leaf's own delay from 35.4 to 22.0 ps at SS and from 20.5 to
# 13.8 ps at FF, but its larger input and the leaves' new places, routed
# again, put 6.7 ps at SS and 7.7 ps at FF on the long net above them
# (net3175, 25.2 to 27.1 fF of wire to four leaves from x 8 to 80 um), so
# the registers gained 6.7 ps at SS and lost 1.0 ps at FF.
# Here those leaf swaps are taken back, and the tree above each port
# register still late beyond the aim steps to SLVT of the same size, one
# buffer at a time from the leaf up to the fourth buffer: the same inputs
# and footprint, so the wires stay as routed and the offsets measured after
# a swap, on the same extracted wires, are those of the routed database. A
# swap is kept where it brings the leaf's latest port register at least
# 0.5 ps nearer the mean and leaves no port register earlier than the aim,
# or earlier than the earliest before it; it moves every register below
# that buffer, so the buffers nearest the leaf are tried first. A kept swap
# is entered as the cell's master as routed, so that the stage neither
# moves the cell nor routes its nets again.
proc slvt_master {master} {
  if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} name]} {
    return NULL
  }
  set new [[ord::get_db] findMaster $name]
  if {$new == "NULL" || [$new getWidth] != [$master getWidth] || [$new getHeight] != [$master getHeight]} {
    return NULL
  }
  return $new
}

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL" || [$net getFirstOutput] == "NULL"} {
    return NULL
  }
  return [[$net getFirstOutput] getInst]
}

proc offset_range {offsets members} {
  set values {}
  foreach full $members {
    lappend values {*}[dict values [dict get $offsets $full]]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The balance's leaf swaps (flow/port_skew.tcl) go back to the masters as
# routed.
proc take_back_leaf_swaps {} {
  global port_leaf_master
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $port_leaf_master || ![dict exists $::before $name]} {
      continue
    }
    set routed [dict get $::before $name]
    if {$routed ne $port_leaf_master && [regexp {^BUFx(4|8|12)_} $routed]} {
      $inst swapMaster [[ord::get_db] findMaster $routed]
      puts "late port registers: leaf $name back to $routed"
      incr count
    }
  }
  return $count
}

proc advance_late_port_leaves {clock constant_ports guard {levels 4}} {
  set corners {SS FF}
  set aim [expr {0.05 * [get_property [get_clocks $clock] period] - $guard}]
  set registers [port_register_pins $clock $constant_ports]
  set offsets [port_register_offsets $clock $registers $corners]
  set all [dict keys $offsets]
  set leaves [dict create]
  dict for {full corner_offsets} $offsets {
    if {[tcl::mathfunc::max {*}[dict values $corner_offsets]] > $aim} {
      set leaf [clock_driver [sta::sta_to_db_pin [sta::find_pin $full]]]
      if {$leaf != "NULL"} {
        dict lappend leaves $leaf $full
      }
    }
  }
  puts [format "late port registers: %d beyond the aim of %.1f ps on %d leaves" \
    [llength [concat {*}[dict values $leaves]]] $aim [dict size $leaves]]
  set kept 0
  dict for {leaf members} $leaves {
    set inst $leaf
    for {set level 0} {$level < $levels && $inst != "NULL" && [string match BUF* [[$inst getMaster] getName]]} {incr level} {
      set latest [lindex [offset_range $offsets $members] 1]
      if {$latest <= $aim} {
        break
      }
      set old [$inst getMaster]
      set new [slvt_master $old]
      if {$new != "NULL"} {
        set earliest [lindex [offset_range $offsets $all] 0]
        $inst swapMaster $new
        set trial [port_register_offsets $clock $registers $corners]
        set new_latest [lindex [offset_range $trial $members] 1]
        set new_earliest [lindex [offset_range $trial $all] 0]
        if {$new_latest < $latest - 0.5 && $new_earliest >= min(-$aim, $earliest)} {
          puts [format "late port registers: %s from %s to %s, %d late registers behind it %.1f -> %.1f ps, earliest port register %.1f ps" \
            [$inst getName] [$old getName] [$new getName] [llength $members] $latest $new_latest $new_earliest]
          set offsets $trial
          if {[dict exists $::before [$inst getName]] && [dict get $::before [$inst getName]] eq [$old getName]} {
            dict set ::before [$inst getName] [$new getName]
          }
          incr kept
        } else {
          $inst swapMaster $old
          puts [format "late port registers: %s kept as %s (%.1f -> %.1f ps, earliest %.1f ps)" \
            [$inst getName] [$old getName] $latest $new_latest $new_earliest]
        }
      }
      set inst [clock_driver [$inst findITerm A]]
    }
  }
  puts [format "late port registers: %d tree buffers to SLVT; worst %.1f ps from the mean" $kept [worst_offset $offsets]]
}

if {[info commands balance_port_registers_default] eq ""} {
  rename balance_port_registers balance_port_registers_default
  proc balance_port_registers {clock constant_ports {guard 12.0}} {
    set nets [balance_port_registers_default $clock $constant_ports $guard]
    take_back_leaf_swaps
    advance_late_port_leaves $clock $constant_ports $guard
    return $nets
  }
}
