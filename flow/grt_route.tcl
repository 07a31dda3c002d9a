# global route of the whole design, with the level's layer adjustments
# The route is kept when overflow remains, for its report and picture, and the stage then fails.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
if {[file exists $::env(FLOW_DIR)/${design}_grt_adjust.tcl]} {
  source $::env(FLOW_DIR)/${design}_grt_adjust.tcl
}
pin_access
set congestion_report $out/reports/7_congestion.rpt
file delete -force $congestion_report
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -congestion_report_file $congestion_report \
  -verbose
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  write_db $out/7_grt_congested.odb
  utl::error FLW 40 "global route left overflow ([exec grep -c {^violation type} $congestion_report] congested cells)"
}
