# SYNTHESIS
set top hfu_fold
set blackbox_modules {}
set abc_target_ps 650
set clock_gate_min_flops 4

# FLOORPLAN
# A strip as wide as the two bank columns and their channel in the top, and
# as high as 52% utilisation of cells and SRAMs needs.
set width_from_bank 1
set core_utilisation 0.52
set core_margin 1.08

# Four SRAMs upright in the middle of the north edge, under the network pins,
# each with its pin gap on the west.
set sram_master fakeregfile_64x64
set sram_row_start centre
set sram_orient R0
set sram_pin_gap 6.0
set sram_halo 1.0

set pin_sides {
  north {flit_in* flit_out* credit_in* credit_out*}
  east  {drain_*}
  south {clk reset wake scan_* start epoch descriptors* busy phase* accumulate_* read_* return_* parity_error}
}

set max_routing_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER GRID
set pdn_top_layer M6

# PLACEMENT
set max_utilisation 0.75
set place_density 0.70
set scan_chains 8

# CLOCK TREE
# Two thirds of the register clusters lie west of the SRAMs. With the
# builder's default limit of 60% of the sinks on one side of a branch, the
# first split sent west clusters to east branches, and one leaf net ran
# 97 um back to its cluster, which the routed clock reached 133 ps after
# the port registers' mean. At 80% every cluster joins a branch on its side.
set cts_options {-clustering_unbalance_ratio 0.8}

# CLOCK CLUSTERS
# The flit output registers behind their clock gate number under the
# builder's clustering threshold, and the H-tree legalised their leaf buffers
# below the SRAMs, up to 45 um from registers at the north edge. On the fifth
# build's tree, 101 clock pins were over 60 ps of slew at TT, up to 115 ps.
source $flow_dir/clock_clusters.tcl

# DELAY CHAIN TRIM
# The builder balances the registers behind clock gates against the ungated
# ones with chains of delay buffers, on its own wire estimate. Here the chain
# in front of the ungated registers left them about 35 ps after the mean of
# all registers at SS, and the bank return registers among them up to 46 ps.
# After the tree, each chain loses its last buffer for as long as that brings
# the registers behind it nearer the mean.
# Arrivals are measured once for every register, and again only for the
# registers behind the chain being trimmed. Wire estimates are renewed at the
# end, since a full estimate takes 14 s a step here and moves an arrival
# by under 1 ps.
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

if {[info commands clock_tree_synthesis] ne "" && [info commands clock_tree_synthesis_default] eq ""} {
  rename clock_tree_synthesis clock_tree_synthesis_default
  proc clock_tree_synthesis {args} {
    clock_tree_synthesis_default {*}$args
    cluster_unclustered_trees clk
    trim_delay_chains
  }
}

# ROUTING
# In the second pass's routed strip, every data pin over the 0.32 ns slew
# limit at SS sat on a net of 78 to 117 um from a BUFx2 or an AO21x1, which
# repair at global route had passed with its 20% margin. Repair there keeps
# a 40% margin. Buffering every wire over 60 um instead put repeaters on the
# clock gate enables that cross the strip, and setup at global route fell
# from -63.9 to -184.0 ps after repair. Each detailed routing pass takes 30
# to 40 minutes on eight threads here.
set route_repair_options {-slew_margin 40 -cap_margin 10}
set route_threads 12

# DETAILED PLACEMENT
# The SRAMs fill the middle of the strip from 17.4 um up to the north edge,
# with no rows between them. A repeater that repair puts on a net crossing
# them can lie 33 um from the nearest site, past the legaliser's default
# search of 500 sites and 100 rows, and one did (wire11373 at 132.6, 46.4 um).
# Every legalisation here searches 40 um across and 35 um up and down.
if {[info commands detailed_placement] ne "" && [info commands detailed_placement_default] eq ""} {
  rename detailed_placement detailed_placement_default
  proc detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {40 35}
    }
    detailed_placement_default {*}$args
  }
}
