foreach {side patterns} $pin_sides {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set edge [dict get {north top south bottom east right west left} $side]
  set_io_pin_constraint -pin_names $names -region $edge:*
}
# A level may place some pins itself first by defining before_place_pins.
if {[info procs before_place_pins] ne ""} {
  before_place_pins
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
