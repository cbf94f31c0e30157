read_db $::env(DB)

# One bank SRAM turned to MY, so that its pin gap faces the wrong way.
set block [ord::get_db_block]
set sram [lindex [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]] 2]
$sram setPlacementStatus PLACED
$sram setOrient MY
$sram setPlacementStatus FIRM
puts "flipped [$sram getName]"
write_db $::env(OUT)
