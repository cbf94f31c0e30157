source [file dirname [info script]]/open.tcl
read_db $level_dir/scan/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

if {$partitions != {}} {
  source $flow_dir/top_plan.tcl
} elseif {[info exists width_from_bank]} {
  set handle [open $::env(BUILD_DIR)/hfu_bank/abstract/hfu_bank.lef]
  regexp {SIZE ([0-9.]+) BY} [read $handle] -> bank_width
  close $handle
  set core_width [expr {2 * $bank_width + $channel_x - 2 * $core_margin}]
  set core_height [expr {($cell_area + $macro_area) / $core_utilisation / $core_width}]
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilisation}]
  set core_width [expr {max(sqrt($core_area / $core_aspect), $min_core_width)}]
  set core_height [expr {$core_area / $core_width}]
}
set core_width [snap $core_width 0.216]
set core_height [snap $core_height 2.16]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilisation %.1f%%" \
  $core_width $core_height $die_width $die_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
if {$partitions == {}} {
  # SRAM row along the north edge, each macro with its pin gap on the west.
  set srams [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] == $sram_master ? [$inst getName] : [continue]}
  }]]
  set master [[$block findInst [lindex $srams 0]] getMaster]
  set sram_width [expr {[$master getWidth] / double($dbu)}]
  set sram_height [expr {[$master getHeight] / double($dbu)}]
  set y [snap [expr {$core_y1 - $sram_height}] 0.048]
  if {$y + $sram_height > $core_y1} {
    set y [expr {$y - 0.048}]
  }
  set row_width [expr {[llength $srams] * ($sram_width + $sram_pin_gap)}]
  set x [dict get [list west $core_x0 centre [expr {($core_x0 + $core_x1 - $row_width) / 2}]] $sram_row_start]
  foreach name $srams {
    set x [snap [expr {$x + $sram_pin_gap}] 0.048]
    place_macro -macro_name $name -location [list $x $y] -orientation $sram_orient
    set x [expr {$x + $sram_width}]
  }
} else {
  source $flow_dir/top_macros.tcl
}

# PINS
source $flow_dir/pins.tcl

# ROWS AND TAPS
# The rows stop a pin gap short of each SRAM in x and one halo short in y.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_pin_gap -halo_width_y $sram_halo

# TIES
foreach tie [list $tie_high_cell $tie_low_cell] {
  set library [get_name [get_property [lindex [get_lib_cells */[lindex $tie 0]] 0] library]]
  repair_tie_fanout -separation 1.0 $library/[lindex $tie 0]/[lindex $tie 1]
}

write_db $stage_dir/floorplan.odb
