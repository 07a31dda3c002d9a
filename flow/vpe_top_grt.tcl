set block [ord::get_db_block]

# cells in the gaps beside the lanes
# Repair puts its buffers on the straight line between a net's pins, and where that line crosses a
# lane they are legalised into the gap beside it. The lanes block M2 to M6, so a net between two
# such buffers in different gaps, or between a gap and the west region, has no horizontal path but
# the channel, and was routed through the lanes instead. Every cell in a gap east of lane 0 whose
# nets reach another column below the north strip is moved down into the channel under that gap.
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vpe_lane"} {
    lappend lane_boxes [$inst getBBox]
  }
}
set lane_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $lane_boxes]
set channel_top [[lindex $lane_boxes 0] yMin]
set lane_top [[lindex $lane_boxes 0] yMax]

# column 0 is the west region with the gap west of lane 0, column k the gap east of lane k-1
proc column_of {x lane_boxes} {
  set column 0
  foreach box $lane_boxes {
    if {$x >= [$box xMin]} {
      set column [expr {$x < [$box xMax] ? -1 : $column + 1}]
    }
  }
  return $column
}

proc middle {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set target_y [expr {$channel_top - [ord::microns_to_dbu $::env(MACRO_HALO)] - $row_height}]
set target_y [expr {[[$block getCoreArea] yMin] + $row_height * (($target_y - [[$block getCoreArea] yMin]) / $row_height)}]
set moved 0
for {set pass 0} {$pass < 5} {incr pass} {
  set movers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    lassign [middle [$inst getBBox]] x y
    if {$y < $channel_top || $y >= $lane_top} {
      continue
    }
    set column [column_of $x $lane_boxes]
    if {$column < 1} {
      continue
    }
    set crossing 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        lassign [middle [[$other getInst] getBBox]] other_x other_y
        if {$other_y >= $channel_top && $other_y < $lane_top && ![[[$other getInst] getMaster] isBlock]
            && [column_of $other_x $lane_boxes] != $column} {
          set crossing 1
        }
      }
    }
    if {$crossing} {
      lappend movers $inst
    }
  }
  if {![llength $movers]} {
    break
  }
  foreach inst $movers {
    $inst setLocation [lindex [$inst getLocation] 0] $target_y
    incr moved
  }
}
detailed_placement
utl::info FLW 45 "$moved cells moved from the gaps beside the lanes into the south channel"

