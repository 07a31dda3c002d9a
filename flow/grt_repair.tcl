source $::env(FLOW_DIR)/platform.tcl

# global route of the balanced design, and repair on its parasitics
read_db $out/7_1_grt_route.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
source $::env(FLOW_DIR)/grt_route.tcl
estimate_parasitics -global_routing

# The port budgets take their reference register from the clock arrival, so the constraints are read
# once the routed parasitics are known. Read before them on run T28's final database, the register
# chosen stood 37 ps after the fast corner's mean, and port hold read 35 ps better than at sign-off.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
repair_design {*}$::env(DESIGN_REPAIR_FLAGS)
repair_timing -setup -repair_tns 100 {*}$::env(SETUP_REPAIR_FLAGS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
# The repaired design is kept before its incremental route. When that route leaves overflow, its
# guides are kept for the report and picture, and the stage fails as the first route does.
write_db $out/7_grt_repaired.odb
set congestion_report $out/reports/7_congestion_incremental.rpt
file delete -force $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  write_db $out/7_grt_congested.odb
  utl::error FLW 41 "incremental global route left overflow ([exec grep -c {^violation type} $congestion_report] congested cells)"
}
estimate_parasitics -global_routing

# reports
utl::redirectFileBegin $out/reports/7_grt.txt
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5
report_checks -path_delay min -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

write_db $out/7_grt.odb
