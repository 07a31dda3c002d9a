source $::env(FLOW_DIR)/platform.tcl

read_db $out/2_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# Rails on M1 and M2 follow the rows. M5 straps run north to south every 2.7 um and M6 straps east
# to west every 5.4 um, each a VDD and VSS pair.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The SRAM supply pins are M4 bars across the whole macro, reached from the M5 straps above.
set halo $::env(MACRO_HALO)
set block [ord::get_db_block]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACROS) -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# upper grid of the top
# M7 straps cross the lanes' M6 pins and the top's own M6 straps. M8 and M9 carry power only and
# pass under the bumps, VDD at (25 + 50i, 25 + 50j) um and VSS 25 um further in x and y, so every
# bump lands on a strap of its net. Each is a pair of 2 um straps, the widest the layers take,
# since the drop along them is most of the top's share at 1.25 times full load.
if {$design eq "vpe_top"} {
  set core_box [$block getCoreArea]
  set core_x [ord::dbu_to_microns [$core_box xMin]]
  set core_y [ord::dbu_to_microns [$core_box yMin]]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.35
  foreach side {-2.2 0.2} {
    add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 23.0 -pitch 50.0 \
      -offset [expr {25.0 + $side - $core_y}] -starts_with POWER
    add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 \
      -offset [expr {25.0 + $side - $core_x}] -starts_with POWER
  }

  # The kit's via arrays between these straps break the cut spacing rules, so the cuts are spread.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # lanes
  # Each lane brings its supply up to M6 straps, which the M7 straps cross.
  define_pdn_grid -name lanes -voltage_domains CORE -macro -cells vpe_lane -halo [list $halo $halo $halo $halo]
  add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

# every instance on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/3_pdn.odb
