# LANE PINS
# The result handshake and data are on the east edge, which faces the top's
# factor store, and every other pin on the west edge, which faces the
# scheduler. The clock sits in the middle of the west edge.
set center [expr {$die_height / 2}]
set east {}
set west {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name in $center_ports} continue
  if {[string match done_* $name]} {
    lappend east $port
  } else {
    lappend west $port
  }
}
set_io_pin_constraint -pin_names [get_ports $center_ports] -region left:[expr {$center - 2}]-[expr {$center + 2}]
set_io_pin_constraint -pin_names $west -region left:1-[expr {$die_height - 1}]
set_io_pin_constraint -pin_names $east -region right:1-[expr {$die_height - 1}]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance $east_pin_spacing
