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

# NETWORK PINS
# The flit pins stand in bit order along the north edge on either side of
# the SRAMs, the inbound flit and the credits it returns to the west, where
# the receive SRAMs are, and the outbound flit and its credits to the east,
# beside the send SRAMs. The top's noc pins stand over them in the same
# order, so each network register in the top's north margin sits between
# its two pins. Left to the pin placer, 141 of them crowded into 20 um over
# the SRAMs, and the top's registers needed an 8.64 um margin. Spread in
# one run over the SRAMs, they overflowed global routing in the SRAMs' pin
# gaps.
set network_pin_pitch 0.576

proc place_pin_run {names first_x y} {
  global network_pin_pitch
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  lassign [$grid getGridPatternX 0] origin count step
  set pitch [expr {round($network_pin_pitch * $dbu / double($step))}]
  set track [expr {round(($first_x * $dbu - $origin) / double($step))}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [expr {($origin + $track * $step) / double($dbu)}] $y] -pin_size {0.024 0.072}
    incr track $pitch
  }
}

proc before_place_pins {} {
  global sram_pin_gap network_pin_pitch
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set inbound {}
  for {set i 0} {$i < 136} {incr i} {
    lappend inbound flit_in\[$i\]
  }
  lappend inbound flit_in_valid credit_out_valid credit_out_phase\[0\] credit_out_phase\[1\]
  set outbound {flit_out_valid credit_in\[0\] credit_in\[1\] credit_in\[2\]}
  for {set i 0} {$i < 136} {incr i} {
    lappend outbound flit_out\[$i\]
  }

  # SRAM group
  set west ""
  set east ""
  foreach inst [$block getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {$west == "" || [$box xMin] < $west} {
      set west [$box xMin]
    }
    if {$east == "" || [$box xMax] > $east} {
      set east [$box xMax]
    }
  }

  set y [expr {[[$block getDieArea] yMax] / double($dbu) - 0.036}]
  set run [expr {$network_pin_pitch * [llength $inbound]}]
  place_pin_run $inbound [expr {$west / double($dbu) - $sram_pin_gap - 1.0 - $run}] $y
  place_pin_run $outbound [expr {$east / double($dbu) + 1.0}] $y
  puts "network pins: [llength $inbound] west and [llength $outbound] east of the SRAMs, in bit order"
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
# The builder balances the registers behind clock gates against the
# ungated ones with chains of delay buffers, on its own wire estimate. Here
# the chain in front of the ungated registers left them about 35 ps after
# the mean of all registers at SS, and the bank return registers among them
# up to 46 ps. flow/delay_chains.tcl trims those chains after the tree.
source $flow_dir/delay_chains.tcl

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
