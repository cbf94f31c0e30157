# DELAY CHAIN TRIM
# The tree builder balances the registers behind clock gates against the
# ungated ones, and a level's registers against its partitions, with chains
# of delay buffers on its own wire estimate. After the tree, each chain
# loses its last buffer for as long as that brings the registers behind it
# nearer the mean of all registers at SS. Arrivals are measured once for
# every register, and again only for the registers behind the chain being
# trimmed; wire estimates are renewed at the end.
proc tree_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[dict exists $::trim_pins $iterm]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc register_offset {registers} {
  sta::worst_slack_cmd max
  set sum 0.0
  set total $::trim_total
  foreach iterm $registers {
    set vertex [lindex [[dict get $::trim_pins $iterm] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]] clk SS]
    set sum [expr {$sum + $arrival}]
    set total [expr {$total - [dict get $::trim_arrivals $iterm] + $arrival}]
  }
  list [expr {($sum / [llength $registers] - $total / [dict size $::trim_arrivals]) * 1e12}] $total
}

proc accept_arrivals {registers total} {
  foreach iterm $registers {
    set vertex [lindex [[dict get $::trim_pins $iterm] vertices] 0]
    dict set ::trim_arrivals $iterm [dict get [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]] clk SS]
  }
  set ::trim_total $total
}

proc delay_buffer_driving {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL" || [$net getFirstOutput] == "NULL"} {
    return NULL
  }
  set driver [[$net getFirstOutput] getInst]
  if {![string match delaybuf* [$driver getName]]} {
    return NULL
  }
  return $driver
}

proc trim_delay_chains {} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set ::trim_pins [dict create]
  set ::trim_arrivals [dict create]
  set ::trim_total 0.0
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict set ::trim_pins $iterm $pin
    dict set ::trim_arrivals $iterm [dict get $corners SS]
    set ::trim_total [expr {$::trim_total + [dict get $corners SS]}]
  }

  set chain_ends {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && ![string match delaybuf* [$inst getName]]} {
      set pins {A Y}
    } elseif {[string match ICG* $master]} {
      set pins {CLK GCLK}
    } else {
      continue
    }
    if {[delay_buffer_driving [$inst findITerm [lindex $pins 0]]] != "NULL"} {
      lappend chain_ends [list $inst {*}$pins]
    }
  }

  foreach chain_end $chain_ends {
    lassign $chain_end inst input_pin output_pin
    set input [$inst findITerm $input_pin]
    set registers [tree_registers [[$inst findITerm $output_pin] getNet]]
    if {![llength $registers]} {
      continue
    }
    lassign [register_offset $registers] before
    while {[set delay_buffer [delay_buffer_driving $input]] != "NULL"} {
      set chain_net [$input getNet]
      $input disconnect
      $input connect [[$delay_buffer findITerm A] getNet]
      lassign [register_offset $registers] after total
      if {abs($after) >= abs($before)} {
        $input disconnect
        $input connect $chain_net
        break
      }
      accept_arrivals $registers $total
      puts [format "delay chain trim: [$inst getName] bypasses [$delay_buffer getName], %d registers %+.1f ps from the mean at SS, was %+.1f" [llength $registers] $after $before]
      set before $after
      if {[llength [$chain_net getITerms]] == 1} {
        odb::dbInst_destroy $delay_buffer
        odb::dbNet_destroy $chain_net
      }
    }
  }
  estimate_parasitics -placement
}
