# PARTITIONS
# Banks mirrored about the crossbar at the centre, so that every copy has its
# request and return pins on the channels; the fold strip above them.
set x_west [expr {$core_x0 + $margin_west}]
set x_east [expr {$x_west + $bank_width + $channel_x}]
set y_south [expr {$core_y0 + $margin_south}]
set y_north [expr {$y_south + $bank_height + $channel_y}]
set y_fold [expr {$y_north + $bank_height + $channel_y}]
foreach {name x y} [list u_bank0 $x_west $y_north u_bank1 $x_east $y_north \
    u_bank2 $x_west $y_south u_bank3 $x_east $y_south u_fold $x_west $y_fold] {
  place_macro -macro_name $name -location [list $x $y] -orientation [dict get $macro_orientations $name]
}
