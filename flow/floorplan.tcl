source $::env(FLOW_DIR)/platform.tcl

read_verilog $out/1_synth.v
link_design $design

# outline, macros and ports
source $::env(FLOW_DIR)/${design}_floorplan.tcl

# macro keep-outs
# Rows stop one halo short of every macro, and a placement blockage over the same ring keeps global
# placement out of it too, so no cell lands against a macro's pins.
set halo $::env(MACRO_HALO)
set block [ord::get_db_block]
set margin [ord::microns_to_dbu $halo]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
    [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
}

# well taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

report_design_area
write_db $out/2_floorplan.odb
