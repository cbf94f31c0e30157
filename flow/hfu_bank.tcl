# SYNTHESIS
set top hfu_bank
set blackbox_modules {}
set abc_target_ps 650
set clock_gate_min_flops 4

# FLOORPLAN
# Core sized from cell and SRAM area at 52% utilisation, 2 wide to 1 high,
# so that two bank rows, the fold strip and the channels fill the top at 1.4 to 1.
# The SRAM row with its gaps takes half the core, so the logic area ends near
# 70% once port buffers, ties and repair are in.
set core_utilisation 0.52
set core_aspect 0.49
set core_margin 1.08
set min_core_width 90.0

# Five SRAMs stand upright in a row along the north edge, pins to the west
# (R0). Each has a 6 um gap on its pin side for access and a halo of 1 um on
# the other three.
set sram_master fakeregfile_128x64
set sram_row_start west
set sram_orient R0
set sram_pin_gap 6.0
set sram_halo 1.0

# The copy u_bank0 sits north-west of the crossbar, so its requests and
# returns leave east (fold traffic) and south (spread traffic and status).
set pin_sides {
  east  {accumulate_* read_* return_*}
  south {spread_* credit* quiet* ready saturated* stall clk reset wake scan_*}
}

set max_routing_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER GRID
set pdn_top_layer M6

# PLACEMENT
set max_utilisation 0.75
set place_density 0.72
set scan_chains 8
