source $::env(FLOW_DIR)/platform.tcl

read_db $out/7_grt.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# detailed route
# The guides come from the global route saved with the database.
detailed_route -output_drc $out/reports/8_route_drc.rpt -output_maze $out/logs/8_maze.log \
  -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::warn FLW 3 "detailed route left $violations violations"
}

write_db $out/8_route.odb
