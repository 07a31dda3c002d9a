
# the clock into the second lane at least 300 ps later
# An assigned delay replaces the wire's own, so each load gets its present delay plus 300 ps. All delays
# are read before the first is set, since each setting makes the next reading time the design again.
set lane_clock_driver [get_pins -of_objects [get_nets -of_objects [get_pins u_lane1/clk_core]] -filter "direction == output"]
if {[llength $lane_clock_driver] != 1} {
  error "no single driver of the clock into u_lane1"
}
set lane_clock_delays {}
foreach pin [get_pins -of_objects [get_nets u_lane1/clk_core] -filter "direction == input"] {
  if {![get_property $pin is_hierarchical]} {
    set wire [expr {[get_property $pin arrival_max_rise] - [get_property $lane_clock_driver arrival_max_rise]}]
    lappend lane_clock_delays $pin $wire
  }
}
if {![llength $lane_clock_delays]} {
  error "no clock pin behind u_lane1/clk_core"
}
foreach {pin wire} $lane_clock_delays {
  set_assigned_delay -net -from $lane_clock_driver -to $pin [expr {$wire + 300}]
}
