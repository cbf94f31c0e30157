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
