# outline
# The core holds the cells, taps and four banks at 54%, and is 1.2 times as tall as it is wide. The
# cell area counts each flop as the scan flop that replaces it after placement, and the taps as
# 0.5% of the core. A ring of 1.134 um in x and 1.35 um in y around the core holds the pins.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + 1.25 * $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / (0.54 - 0.005)}]
set core_width [expr {0.054 * round(sqrt($core_area / 1.2) / 0.054)}]
set core_height [expr {0.27 * round(1.2 * $core_width / 0.27)}]
puts "lane core [format %.2f $core_width] x [format %.2f $core_height] um for [format %.0f $cell_area] um2 of cells"
set die [list 0 0 [expr {$core_width + 2 * 1.134}] [expr {$core_height + 2 * 1.35}]]
set core [list 1.134 1.35 [expr {$core_width + 1.134}] [expr {$core_height + 1.35}]]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# coefficient banks
# The banks form the north row as two mirrored pairs. Each pair turns its pins, which are all on
# one side of the bank, towards the logic column between its two banks. The pairs stand back to
# back in the middle of the lane.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "expected 4 coefficient banks, found [llength $banks]"
}

set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set column_width [expr {($core_right - $core_left - 4 * $bank_width) / 2}]
set bank_y [expr {0.048 * floor(($core_top - $bank_height) / 0.048)}]
set x $core_left
foreach {west east} $banks {
  place_macro -macro_name $west -location [list $x $bank_y] -orientation MY
  set x [expr {$x + $bank_width + $column_width}]
  place_macro -macro_name $east -location [list $x $bank_y] -orientation R0
  set x [expr {$x + $bank_width}]
}

# ports
# Every port is on the south edge, on M5, in groups that follow the channel below: scan and BIST
# to the west, then coefficient access and update requests, the clock, reset and busy, and the
# vector ports with the data line by line and input and output bits side by side.
proc bus_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

set scan_pins [bus_bits scan_en]
foreach chain [bus_bits scan_in*] {
  lappend scan_pins $chain [string map {scan_in scan_out} $chain]
}
set vector_pins {}
for {set line 0} {$line < 4} {incr line} {
  for {set bit [expr {24 * $line}]} {$bit < 24 * $line + 24} {incr bit} {
    lappend vector_pins vec_in_data\[$bit\] vec_out_data\[$bit\]
  }
}
set pin_groups [list \
  $scan_pins \
  [bus_bits bist_*] \
  [bus_bits cfg_*] \
  [bus_bits upd_*] \
  {clk_core rst_core_n busy} \
  [concat [bus_bits vec_in_valid] [bus_bits vec_in_dir] [bus_bits vec_in_first] [bus_bits vec_in_tone*] \
    [bus_bits vec_out_valid] [bus_bits vec_out_dir] [bus_bits vec_out_first]] \
  $vector_pins]

# Pins sit on every sixth M5 track, with a gap of 24 tracks between groups.
set track 0.048
set x [expr {0.012 + $track * ceil(($core_left + 1.0) / $track)}]
foreach group $pin_groups {
  foreach name $group {
    place_pin -pin_name $name -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192}
    set x [expr {$x + 6 * $track}]
  }
  set x [expr {$x + 24 * $track}]
}
if {$x > $core_right} {
  error "lane ports need [format %.1f $x] um of the south edge"
}
