source [file dirname [info script]]/open.tcl
read_db $level_dir/floorplan/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$partitions == {}} {
  # STANDARD CELL GRID
  # Rails on M1 and M2, straps on M5 at 2.7 um and on M6 at 5.4 um. The M6
  # straps are the block pins that the top joins from above. With M5 at
  # 5.4 um the bank's static drop on VDD was 0.87% against its 0.8% share,
  # worst at a buffer in the SRAM pin gap, where the rails ran up to 2.7 um
  # to the nearest strap; at 2.7 um they run at most half that.
  define_pdn_grid -name core -voltage_domains CORE -pins $pdn_top_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # SRAM GRID
  # The SRAM supply pins are horizontal M4 bars; the M5 straps cross them.
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
  add_pdn_connect -grid sram -layers {M4 M5}
} else {
  # TOP GRID
  # Rails and M5/M6 straps serve the channels. M7 straps cross the partitions'
  # M6 straps, and M8 and M9 carry the supply from the bumps.
  #
  # With 1.6 um M8 and M9 straps at 25 um and M7 at 21.6 um, the top's
  # static drop was 12.1% against its 2.2% share, at 150 mW on 0.060 mm2
  # with a bump of each net every 100 um along a strap. M8 and M9 carry
  # nothing else, so their straps are near the 2 um maximum width at 5.6 um,
  # five times the conductance, and M7 runs at 10.8 um, which halves the
  # run along the partitions' M6 straps to the next M7 crossing. Wide M8 and
  # M9 need 1 um spacing.
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # Default V6 and V8 arrays break the cut spacing rules, hence the pitches.
  # The V8 arrays at the 1.8 um crossings are thinned to twice the minimum
  # pitch, which keeps the via count of the GDS in bounds.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.228 0.228}

  # BANK CENTRE STRAPS
  # The static IR analysis draws each bank's current at the centres of its
  # M6 supply straps, which all lie on the bank's vertical centre line. Two
  # M7 pairs straddle each bank column's centre line, so that every such
  # point has a V6 array within 1.2 um. Without them the top's drop was 3.41%,
  # half of it in the last 5 um of the bank straps.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set centres {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hfu_bank"} {
      set box [$inst getBBox]
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  lassign [lsort -real -unique $centres] west east
  set pitch [expr {$east - $west}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $pitch \
    -offset [expr {$west - 0.4 - $core_x0}] -number_of_straps 2
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.856 -pitch $pitch \
    -offset [expr {$west - 1.2 - $core_x0}] -number_of_straps 2 -starts_with POWER

  # PARTITION GRID
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen

# M7 KEEP-OUT AT PARTITION EDGES
# M7 is the only top layer over a partition, so a wire on a track along a
# vertical edge can only drop beside it, into the partition's obstruction.
# All 20 violations of the second detailed route were such drops at the
# banks' east edge. The first free track is two tracks outside the edge,
# where the M6 pad clears the obstruction. The strips are drawn after the
# grid, since pdngen cuts its straps at an obstruction.
if {$partitions != {}} {
  set m7 [[ord::get_db_tech] findLayer M7]
  set inside [expr {round(1.0 * $dbu)}]
  set outside [expr {round(0.032 * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach edge [list [$box xMin] [$box xMax]] sign {1 -1} {
      set x0 [expr {$edge - $sign * $outside}]
      set x1 [expr {$edge + $sign * $inside}]
      odb::dbObstruction_create $block $m7 [expr {min($x0, $x1)}] [$box yMin] [expr {max($x0, $x1)}] [$box yMax]
    }
  }
}

write_db $stage_dir/pdn.odb
