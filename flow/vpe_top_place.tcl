set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set lane_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vpe_lane"} {
    lappend lane_names [$inst getName]
  }
}
set lane_names [lsort -dictionary $lane_names]

# lane clock gates
# The gate of each lane stands in the south channel next to the clk_core pin, so that the gated
# branches leave from the root of the tree. They are moved there after global
# placement and legalised with the rest.
set clock_pin [[$block findBTerm clk_core] getBBox]
set clock_x [ord::dbu_to_microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
set gates {}
foreach lane $lane_names {
  set net [[[$block findInst $lane] findITerm clk_core] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "$lane clk_core is not driven by a clock gate"
  }
  lappend gates [$driver getInst]
}
set gate_width [ord::dbu_to_microns [[[lindex $gates 0] getMaster] getWidth]]
set gate_x [expr {$core_left + 0.054 * round(($clock_x - 2 * $gate_width - $core_left) / 0.054)}]
set gate_y [expr {$core_bottom + 2 * 0.27}]
foreach gate $gates {
  $gate setOrient R0
  $gate setLocation [ord::microns_to_dbu $gate_x] [ord::microns_to_dbu $gate_y]
  set gate_x [expr {$gate_x + $gate_width}]
}
