source $::env(FLOW_DIR)/platform.tcl

read_db $out/5_scan.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# a port on the north edge
if {$design eq "vpe_top"} {
  set port ds_in_valid
} else {
  set port vec_in_valid
}
place_pin -pin_name $port -layer M5 -location [list 20.004 [expr {[ord::dbu_to_microns [$die yMax]] - 0.096}]] \
  -pin_size {0.024 0.192}

# a bank or SRAM turned the wrong way in its own place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(MACROS) && [$inst getOrient] eq "MY"} {
    set left [[$inst getBBox] xMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $left - [[$inst getBBox] xMin]}] $y
    $inst setPlacementStatus LOCKED
    break
  }
}

# chain 1 hung behind chain 0
proc scan_input {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      if {[[$term getMTerm] getName] eq "SI"} {
        return $term
      }
      if {[regexp {^BUF} [[[$term getInst] getMaster] getName]]} {
        return [scan_input [[[$term getInst] findITerm Y] getNet]]
      }
    }
  }
  return NULL
}

set first [scan_input [[$block findBTerm "scan_in\[1\]"] getNet]]
set last_net [[$block findBTerm "scan_out\[0\]"] getNet]
$first disconnect
$first connect $last_net

write_db $out/bad_floorplan.odb
