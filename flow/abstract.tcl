source $::env(FLOW_DIR)/platform.tcl

read_db $out/5_scan.odb
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# The timing model would count the port drivers of the SDC into every arc, so they are taken off.
set_drive 0 [all_inputs]

write_abstract_lef -bloat_occupied_layers $out/$design.lef
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
