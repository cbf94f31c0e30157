source [file dirname [info script]]/open.tcl

# NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach partition $partitions {
  read_lef [partition_view $partition $partition.lef]
}
read_verilog $level_dir/synth/netlist.v
link_design $top
set db [ord::get_db]
set block [ord::get_db_block]

# THRESHOLD MIX
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr counts $vt
  }
}
set cell_total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set slvt_share [expr {double([dict get $counts SL]) / $cell_total}]
set report [open $stage_dir/cells.txt w]
puts $report [format "%-10s cells %6d  LVT %6d  RVT %6d  SLVT %6d (%.1f%%)" $level $cell_total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * $slvt_share}]]
close $report
if {$slvt_share > $slvt_share_limit} {
  error "SLVT share [format %.1f [expr {100.0 * $slvt_share}]]% is above the specification's 25%"
}

# SCAN FLOP SWAP
# scan_replace fails on this library, so each DFFHQNx1 is rebuilt as an SDFHx1
# of the same threshold on the same nets. Synchroniser flops keep their cell.
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  error "no scan_en net in $top"
}

set excluded [dict create]
set handle [open $level_dir/synth/synchroniser_flops.txt]
foreach name [split [string trim [read $handle]] \n] {
  if {$name != ""} {
    if {[$block findInst $name] == "NULL"} {
      error "synchroniser flop $name is not in the netlist"
    }
    dict set excluded $name 1
  }
}
close $handle

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx1_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $excluded $name]} {
    continue
  }
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster ${scan_flop_prefix}$vt] $name]
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped, synchroniser flops left out: [dict size $excluded]"

# CLOCK GATE TEST ENABLES
# Synthesis ties the register clock gates' SE low. They take scan_en, so that
# every flop is clocked while the chains shift.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net == "NULL" || [$net getName] != "scan_en"} {
      $test_enable disconnect
      $test_enable connect $scan_enable
    }
  }
}

# SCAN OUTPUT TIES
# A partition's RTL ties scan_out low until stitching. Those ties and their
# buffers go; a top's scan_out, driven by the fold partition, stays until stitching.
for {set i 0} {$i < $scan_chains} {incr i} {
  set port [$block findBTerm "scan_out\[$i\]"]
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set driver_master [[$driver getMaster] getName]
      if {[string match TIE* $driver_master]} {
        $iterm disconnect
      } elseif {[string match BUF* $driver_master]} {
        odb::dbInst_destroy $driver
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        break
      }
    }
  }
}

write_db $stage_dir/scan.odb
