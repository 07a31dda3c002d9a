source $::env(FLOW_DIR)/platform.tcl

read_db $out/6_cts.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# first global route, on which a level's clock is balanced
# The repair stage (grt_repair.tcl) routes the balanced design again in a session of its own and
# repairs it there. Repair in the session that balanced the clock crashed (run T21, signal 11 under
# GlobalRouter::addDirtyNet), and repair in a session that read the route back from its database
# stopped with GRT-0183 (heap underflow in 3D maze routing) in its incremental route (run T22).
if {[file exists $::env(FLOW_DIR)/${design}_grt.tcl]} {
  source $::env(FLOW_DIR)/${design}_grt.tcl
}
source $::env(FLOW_DIR)/grt_route.tcl
if {[file exists $::env(FLOW_DIR)/${design}_grt_balance.tcl]} {
  estimate_parasitics -global_routing
  source $::env(FLOW_DIR)/${design}_grt_balance.tcl
  detailed_placement
}
write_db $out/7_1_grt_route.odb
