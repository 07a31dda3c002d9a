source $::env(FLOW_DIR)/platform.tcl

read_db $out/$::env(FINAL_SOURCE).odb

# fill
# Decap cells stay out, since cells added after routing can break spacing to the wires.
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement

source $::env(FLOW_DIR)/net_names.tcl

write_db $out/9_final.odb
write_def $out/9_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out/9_final.v

# timing with extracted parasitics
# The constraints follow the parasitics, since the port budgets take their reference register from the
# clock arrival.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/9_final.spef
read_spef $out/9_final.spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
utl::redirectFileBegin $out/reports/9_final.txt
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_clock_skew
report_checks -path_delay max -group_path_count 5
report_checks -path_delay min -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
