# Puts the ECO stage's Vt swaps (vt_swaps.txt: instance and new master) into
# its routed database, which was written before extraction with the wires'
# patches. A Vt swap keeps the cell's layout, so no wire changes.
read_db $::env(STAGE_DIR)/eco.odb
set block [ord::get_db_block]
set swaps 0
set stream [open $::env(STAGE_DIR)/vt_swaps.txt]
foreach line [split [string trim [read $stream]] \n] {
  if {$line eq ""} {
    continue
  }
  # Database names keep their escapes (\[), so the line is split on its
  # blank rather than read as a Tcl list.
  if {![regexp {^(\S+)\s+(\S+)$} $line -> name master_name]} {
    error "vt swaps: unreadable line: $line"
  }
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst == "NULL" || $master == "NULL"} {
    error "vt swaps: no instance $name or master $master_name"
  }
  if {[[$inst getMaster] getWidth] != [$master getWidth]} {
    error "vt swaps: $master_name is not as wide as the master of $name"
  }
  $inst swapMaster $master
  incr swaps
}
close $stream
write_db $::env(STAGE_DIR)/eco.odb
write_def $::env(STAGE_DIR)/eco.def
puts "vt swaps: $swaps cells"
