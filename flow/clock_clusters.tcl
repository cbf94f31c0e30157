# CLOCK CLUSTERS
# The tree builder clusters the registers of a clock net only above 200
# sinks. Below that, its H-tree drives the registers straight from branch
# points that it legalises around macros, which can leave a leaf net tens of
# microns from its buffer. After the tree, a subtree of a clock that the
# builder left unclustered hands its registers to cluster buffers of its own,
# in groups of up to 12 within 25 um, where one of its registers lies more
# than 25 um from its buffer, or always with all set. Every register of such
# a subtree gains the same one level.
proc register_groups {sinks} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {25 * $dbu}]
  set groups {}
  while {[llength $sinks]} {
    set x_sum 0
    set y_sum 0
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    set centre_x [expr {$x_sum / [llength $sinks]}]
    set centre_y [expr {$y_sum / [llength $sinks]}]
    set ranked {}
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] x y
      lappend ranked [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $sink $x $y]
    }
    lassign [lindex [lsort -integer -decreasing -index 0 $ranked] 0] -> seed seed_x seed_y
    set ranked {}
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] x y
      lappend ranked [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $sink $x $y]
    }
    set group {}
    set rest {}
    lassign [list $seed_x $seed_x $seed_y $seed_y] x_min x_max y_min y_max
    foreach item [lsort -integer -index 0 $ranked] {
      lassign $item distance sink x y
      set wide [expr {max($x_max, $x) - min($x_min, $x) + max($y_max, $y) - min($y_min, $y)}]
      if {[llength $group] < 12 && $wide <= $reach} {
        lappend group $sink
        lassign [list [expr {min($x_min, $x)}] [expr {max($x_max, $x)}] [expr {min($y_min, $y)}] [expr {max($y_max, $y)}]] \
          x_min x_max y_min y_max
      } else {
        lappend rest $sink
      }
    }
    lappend groups $group
    set sinks $rest
  }
  return $groups
}

# The subtrees of a clock, each a list of {net registers} for the nets that
# drive registers, from the clock port and from each clock gate's output.
proc clock_subtrees {clock} {
  set roots [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  set subtrees {}
  while {[llength $roots]} {
    set roots [lassign $roots root]
    set nets [list $root]
    set register_nets {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      set registers {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[regexp {^(BUF|INV)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output != "NULL"} {
            lappend nets $output
          }
        } elseif {[regexp {^ICG} $master]} {
          set output [[$inst findITerm GCLK] getNet]
          if {[$iterm getMTerm] == [[$inst findITerm CLK] getMTerm] && $output != "NULL"} {
            lappend roots $output
          }
        } elseif {[[$iterm getMTerm] getName] == "CLK"} {
          lappend registers $iterm
        }
      }
      if {[llength $registers]} {
        lappend register_nets [list $net $registers]
      }
    }
    lappend subtrees $register_nets
  }
  return $subtrees
}

proc farthest_register {net registers} {
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    return 0
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set farthest 0
  foreach register $registers {
    lassign [[$register getInst] getLocation] x y
    set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  return $farthest
}

proc cluster_unclustered_trees {clock {all 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set index 0
  set count 0
  foreach register_nets [clock_subtrees $clock] {
    set clustered 0
    set far 0
    foreach item $register_nets {
      lassign $item net registers
      set driver [$net getFirstOutput]
      if {$driver != "NULL" && [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
        set clustered 1
      }
      if {[farthest_register $net $registers] > 25 * $dbu} {
        set far 1
      }
    }
    if {$clustered || ![llength $register_nets] || !($all || $far)} {
      continue
    }
    incr count
    foreach item $register_nets {
      lassign $item net registers
      foreach group [register_groups $registers] {
        set x_sum 0
        set y_sum 0
        foreach sink $group {
          lassign [[$sink getInst] getLocation] x y
          incr x_sum $x
          incr y_sum $y
        }
        set buffer [odb::dbInst_create $block $master ${clock}_cluster_buffer_$index]
        $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set cluster_net [odb::dbNet_create $block ${clock}_cluster_$index]
        $cluster_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $cluster_net
        foreach sink $group {
          $sink disconnect
          $sink connect $cluster_net
        }
        incr index
      }
    }
  }
  puts "$clock: $count unclustered subtrees, $index cluster buffers"
}
