source $::env(FLOW_DIR)/platform.tcl

set stage $::env(ABSTRACT_STAGE)
read_db $out/$stage.odb
set ::env(SIGNOFF_MODE) func
if {$stage ne "5_scan"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {$stage eq "9_final"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The timing model would count the port drivers of the SDC into every arc, so they are taken off.
set_drive 0 [all_inputs]

write_abstract_lef -bloat_occupied_layers $out/$design.lef
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# clock insertion
# The level above balances its own tree against the mean insertion delay of the block's registers.
source $::env(FLOW_DIR)/clock_latency.tcl
set latency 0.0
if {$stage ne "5_scan"} {
  set latency [mean_register_latency clk_core]
}
set file [open $out/${design}_$corner.latency w]
puts $file [format %.1f $latency]
close $file
