read_db $::env(DB)

# SLVT SHARE
# The specification allows at most 25% SLVT cells. Fill, tap and decap
# cells do not count.
set limit 25.0
if {[info exists ::env(LIMIT_PCT)]} {
  set limit $::env(LIMIT_PCT)
}

set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    puts "VT SHARE FAILED: cell $master of [$inst getName] has no threshold suffix"
    exit 1
  }
  dict incr counts $flavour
  incr total
}

if {$total == 0} {
  puts "VT SHARE FAILED: no standard cells in $::env(DB)"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells %d, LVT %d, RVT %d, SLVT %d (%.1f%%, limit %.1f%%)" \
  $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit]
if {$share > $limit} {
  puts "VT SHARE FAILED: SLVT share above the limit"
  exit 1
}
puts "VT SHARE PASSED"
