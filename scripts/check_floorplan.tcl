set level $::env(LEVEL)
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/common.tcl
source $flow_dir/$level.tcl
read_db $::env(DB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc um {value} {
  global dbu
  expr {$value / $dbu}
}

# UTILISATION
# At the top the partitions are taken out of the core, so the figure is
# that of the top's own logic in the channels and margins.
set used 0.0
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] in $partitions} {
    set core_area [expr {$core_area - $area}]
  } else {
    set used [expr {$used + $area}]
  }
}
set utilisation [expr {$used / $core_area}]
puts [format "utilisation %.1f%% of %.1f um2 (limit %.0f%%)" [expr {100 * $utilisation}] $core_area [expr {100 * $max_utilisation}]]
if {$utilisation > $max_utilisation} {
  fail [format "utilisation %.1f%% is above %.0f%%" [expr {100 * $utilisation}] [expr {100 * $max_utilisation}]]
}

# MACRO ORIENTATION AND KEEP-OUTS
# Every macro has its expected orientation, a clear gap on its pin side and a
# clear halo elsewhere, with no standard cell inside either.
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    lappend cells [$inst getBBox]
  }
}

proc overlapping {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set orient [$inst getOrient]
  if {[dict exists $macro_orientations $name]} {
    set expected [dict get $macro_orientations $name]
  } else {
    set expected $sram_orient
  }
  if {$orient != $expected} {
    fail "macro $name is $orient, expected $expected"
  }
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$master getName] != $sram_master} {
    continue
  }

  # A macro's pins lie on its west edge in R0 and MX, on the east in MY and R180.
  set box [$inst getBBox]
  set halo [expr {round($sram_halo * $dbu)}]
  set gap [expr {round(($sram_pin_gap - 0.05) * $dbu)}]
  if {$orient in {R0 MX}} {
    set keepout [list [expr {[$box xMin] - $gap}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set keepout [list [$box xMax] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]]
  }
  lassign $keepout x0 y0 x1 y1
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
    fail "macro $name has less than $sram_pin_gap um to the core edge on its pin side"
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] && $other != $inst && [overlapping [$other getBBox] $x0 $y0 $x1 $y1]} {
      fail "macro $name has [$other getName] inside its pin-access gap"
    }
  }
  set intruders 0
  foreach cell $cells {
    if {[overlapping $cell $x0 $y0 $x1 $y1] || [overlapping $cell \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "macro $name has $intruders standard cells in its halo or pin gap"
  }
}

# CHANNELS
# From each partition to its nearest neighbour to the east and to the north,
# at most the channel width.
if {$partitions != {}} {
  set boxes [lmap name $partition_chain_order {[$block findInst $name] getBBox}]
  foreach a $boxes {
    set east {}
    set north {}
    foreach b $boxes {
      set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      if {$overlap_y > 0 && [$b xMin] >= [$a xMax]} {
        lappend east [um [expr {[$b xMin] - [$a xMax]}]]
      }
      if {$overlap_x > 0 && [$b yMin] >= [$a yMax]} {
        lappend north [um [expr {[$b yMin] - [$a yMax]}]]
      }
    }
    foreach gaps [list $east $north] {
      if {$gaps != {} && [tcl::mathfunc::min {*}$gaps] > $max_channel_width + 0.01} {
        fail [format "channel of %.2f um between partitions is wider than %.1f um" [tcl::mathfunc::min {*}$gaps] $max_channel_width]
      }
    }
  }
}

# PIN SIDES AND LAYERS
set die [$block getDieArea]
set top_layer_number [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
foreach {side patterns} $pin_sides {
  foreach pattern $patterns {
    set found 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      incr found
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set actual [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
          if {$actual != $side} {
            fail "pin [$bterm getName] is on the $actual edge, expected $side"
          }
          if {[[$box getTechLayer] getRoutingLevel] > $top_layer_number} {
            fail "pin [$bterm getName] is on [[$box getTechLayer] getName], above $max_routing_layer"
          }
        }
      }
    }
    if {$found == 0} {
      fail "pin pattern $pattern matches no port"
    }
  }
}

# SUPPLY LAYERS
set supply_top [[[ord::get_db_tech] findLayer $pdn_top_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer != "NULL" && [$layer getRoutingLevel] > $supply_top} {
        fail "supply [$net getName] has a wire on [$layer getName], above $pdn_top_layer"
        break
      }
    }
  }
}

# SCAN CHAINS
# Each chain is followed from its scan_in port through buffers and the SI
# pins of its flops to scan_out, counting the flops on the way.
proc next_stage {net visited} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[dict exists $visited [$inst getName]]} {
        continue
      }
      if {$pin == "SI" || ($pin == "D" && [string match DLL* $master])} {
        return [list flop $inst]
      }
      if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        return [list partition $inst $pin]
      }
      if {$pin == "A" && [regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list end]
}

set partition_chain_lengths [dict create]
foreach partition $partitions {
  set handle [open $flow_dir/../build/flow/$partition/place/scan_chains.txt]
  foreach line [split [string trim [read $handle]] \n] {
    dict lappend partition_chain_lengths $partition [lindex $line 4]
  }
  close $handle
}

set lengths {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  if {$bterm == "NULL"} {
    fail "no port scan_in\[$i\]"
    continue
  }
  set net [$bterm getNet]
  set count 0
  set visited [dict create]
  set ending ""
  while {$net != "NULL"} {
    set step [next_stage $net $visited]
    switch [lindex $step 0] {
      flop {
        set inst [lindex $step 1]
        dict set visited [$inst getName] 1
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          incr count
          set net [[$inst findITerm QN] getNet]
        } else {
          set net [[$inst findITerm Q] getNet]
        }
      }
      partition {
        set inst [lindex $step 1]
        set partition [[$inst getMaster] getName]
        incr count [lindex [dict get $partition_chain_lengths $partition] $i]
        dict set visited [$inst getName] 1
        set net [[$inst findITerm "scan_out\[$i\]"] getNet]
      }
      port {
        set ending [lindex $step 1]
        break
      }
      default {
        break
      }
    }
  }
  if {$ending != "scan_out\[$i\]"} {
    fail "chain $i from scan_in\[$i\] does not reach scan_out\[$i\] (stops after $count flops)"
  }
  lappend lengths $count
}
puts "scan chains: $lengths"
if {[llength $lengths] == $scan_chains} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest == 0 || ($longest - $shortest) > 0.10 * $longest} {
    fail "scan chains are not balanced within 10%: $lengths"
  }
}

# VERDICT
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FLOORPLAN CHECK FAILED: $failure"
  }
  exit 1
}
puts "FLOORPLAN CHECK PASSED: $level"
