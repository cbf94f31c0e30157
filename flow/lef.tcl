# PARTITION LEF
# write_abstract_lef -bloat_occupied_layers covers each used layer with the
# bounding box of its shapes, which grows once the partition is routed: the
# placed abstract and the final view then differ, and the top is routed
# against the smaller one. Each obstruction is widened to the full outline,
# so that both views block the same area and the top keeps its wires off
# the partition's edge. Pins are written before the obstructions and are
# left as they are.
proc write_partition_lef {path} {
  write_abstract_lef -bloat_occupied_layers $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
    error "no SIZE in $path"
  }
  set start [string first "\n  OBS" $text]
  if {$start < 0} {
    error "no OBS in $path"
  }
  set end [string first "\n  END" $text $start]
  set obs [string range $text $start $end]
  set count [regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} $obs "RECT  0 0 $width $height ;" obs]
  if {$count == 0} {
    error "no obstruction rectangle in $path"
  }
  set handle [open $path w]
  puts -nonewline $handle "[string range $text 0 [expr {$start - 1}]]$obs[string range $text [expr {$end + 1}] end]"
  close $handle
  puts "partition LEF: $count obstructions widened to 0 0 $width $height"
}
