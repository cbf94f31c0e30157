# SYNTHESIS
set top roslyn_hfu
set partitions {hfu_bank hfu_fold}
set blackbox_modules {hfu_bank hfu_fold}
set abc_target_ps 650
set clock_gate_min_flops 4

# FLOORPLAN
# Channels a little under 12 um, on the 0.432 um and 2.16 um grids that keep
# the partitions' sites and tracks on the top's.
set channel_y 10.8
set margin_west 8.64
set margin_east 8.64
set margin_south 2.16
set margin_north 2.16
set core_margin 1.08
set macro_orientations {
  u_bank0 R0
  u_bank1 MY
  u_bank2 MX
  u_bank3 R180
  u_fold  R0
}
set partition_chain_order {u_bank0 u_bank1 u_bank2 u_bank3 u_fold}

# Rows stop half a micron short of every partition.
set sram_master ""
set sram_orient R0
set sram_pin_gap 0.54
set sram_halo 0.54

# North and south pins sit on M7, which crosses the partitions; west and east
# pins on M4 in the margins.
set pin_sides {
  west  {spread_*}
  north {noc_*}
  east  {drain_*}
  south {paddr* psel penable pwrite pwdata* prdata* pready pslverr clk rst_n pclk presetn scan_en test_mode scan_in* scan_out*}
}
set max_routing_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M7

# POWER GRID
set pdn_top_layer M9

# PLACEMENT
set max_utilisation 0.75
set place_density 0.65
set scan_chains 8
