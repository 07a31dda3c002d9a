source $::env(FLOW_DIR)/platform.tcl

# clock insertion against the slew at the clock pin
# The block's registers sit later behind a slow edge at its clock pin: on run L11's final lane the mean
# register latency at SS was 397.2 ps with the SDC's BUFx2 driver (124 ps of slew at the pin) and
# 342.8 ps with a BUFx12f (22 ps), while the port's own arrival stayed at 0. The level above drives the
# pin from buffers of its own tree, so it reads the block's insertion at the slew it measures there from
# this table: one line for each driver, the slew at the clock pin and the mean register latency, both
# in ps at this session's corner.
set stage $::env(ABSTRACT_STAGE)
read_db $out/$stage.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {$stage eq "9_final"} {
  read_spef $out/${stage}_$corner.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/clock_latency.tcl

set clock_pin [sta::find_pin clk_core]
set lines {}
foreach driver {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
  set_driving_cell -lib_cell $driver -pin Y [get_ports clk_core]
  set latency [mean_register_latency clk_core]
  set slew [get_property $clock_pin slew_max]
  lappend lines [format "%.1f %.1f" $slew $latency]
  utl::info FLW 70 "clock pin driven by $driver: slew [format %.1f $slew] ps, mean register latency [format %.1f $latency] ps"
}
set file [open $out/${design}_$corner.latency_slew w]
puts $file [join [lsort -real -index 0 $lines] \n]
close $file
