source $::env(FLOW_DIR)/platform.tcl

read_db $out/8_route.odb

# fill
# Decap cells stay out, since cells added after routing can break spacing to the wires.
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement

# names
# A module's nets and instances share one name space in Verilog, so a net that carries the name of an
# instance (the delay and scan enable buffers that the flow adds drive nets of their own name) is
# renamed before the netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
utl::info FLW 50 "$renamed nets renamed apart from instances of the same name"

write_db $out/9_final.odb
write_def $out/9_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out/9_final.v

# timing with extracted parasitics
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/9_final.spef
read_spef $out/9_final.spef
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
