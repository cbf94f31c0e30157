# PARTITION SIZES
set db [ord::get_db]
foreach {name master_name} {bank hfu_bank fold hfu_fold} {
  set master [$db findMaster $master_name]
  set ${name}_width [expr {[$master getWidth] / double($dbu)}]
  set ${name}_height [expr {[$master getHeight] / double($dbu)}]
}
if {abs($fold_width - (2 * $bank_width + $channel_x)) > 0.01} {
  error [format "fold partition is %.3f um wide, two bank columns and their channel %.3f um" \
    $fold_width [expr {2 * $bank_width + $channel_x}]]
}

# OUTLINE
# Two bank rows under the fold strip, channels between them, and margins on
# the west and east for the spread and drain wiring, which cannot cross a
# partition on a horizontal layer.
set core_width [expr {$margin_west + 2 * $bank_width + $channel_x + $margin_east}]
set core_height [expr {$margin_south + 2 * $bank_height + 2 * $channel_y + $fold_height + $margin_north}]
puts [format "top outline %.3f x %.3f um, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]]
