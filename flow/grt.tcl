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

# global route
# Repair on the routed parasitics follows in a session of its own (grt_repair.tcl), which reads the
# route back from this stage's database. With the router's pin access in the same session, the top's
# repair after its routed clock balance crashed (run T21, signal 11 under GlobalRouter::addDirtyNet).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
if {[file exists $::env(FLOW_DIR)/${design}_grt_adjust.tcl]} {
  source $::env(FLOW_DIR)/${design}_grt_adjust.tcl
}
if {[file exists $::env(FLOW_DIR)/${design}_grt.tcl]} {
  source $::env(FLOW_DIR)/${design}_grt.tcl
}
pin_access
# The route is kept when overflow remains, for its report and picture, and the stage then fails.
set congestion_report $out/reports/7_congestion.rpt
file delete -force $congestion_report
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -congestion_report_file $congestion_report \
  -verbose
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  write_db $out/7_grt_congested.odb
  utl::error FLW 40 "global route left overflow ([exec grep -c {^violation type} $congestion_report] congested cells)"
}
write_db $out/7_1_grt_route.odb

