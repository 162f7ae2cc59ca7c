# LANE PINS
# Every pin is on the west edge, with the clock in the middle.
set center [expr {$die_height / 2}]
set others {}
foreach port [get_ports *] {
  if {[get_name $port] ni $center_ports} { lappend others $port }
}
set_io_pin_constraint -pin_names [get_ports $center_ports] -region left:[expr {$center - 2}]-[expr {$center + 2}]
set_io_pin_constraint -pin_names $others -region left:1-[expr {$die_height - 1}]
place_pins -hor_layers $lane_side_layers -ver_layers [lindex $pin_layers 1] -min_distance $pin_spacing
