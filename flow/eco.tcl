source $::env(FLOW_DIR)/platform.tcl

# ECO on the routed database
# Timing and slew are repaired on the parasitics of the routed wires. Only new and resized cells
# move, and only the nets whose pins changed are routed again. With nothing to repair, the database
# is written unchanged.

# parasitics of the routed wires
# Extraction rewrites every wire of the database it runs on and drops the router's patches, after
# which the detailed router finds markers on almost every net. It therefore runs in a session of its
# own. Its SPEF equals sign-off's for the same database.
set routed_spef $out/8_route.spef
set extract_script $out/8_eco_extract.tcl
set file [open $extract_script w]
puts $file [join [list \
  "source $::env(FLOW_DIR)/platform.tcl" \
  "read_db $out/8_route.odb" \
  "source $::env(FLOW_DIR)/net_names.tcl" \
  "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $platform/rcx_patterns.rules" \
  "write_spef $routed_spef"] \n]
close $file
exec env CORNER=slow openroad -no_init -no_splash -threads $::env(THREADS) -exit \
  -log $out/logs/8_eco_extract.log $extract_script >@ stdout 2>@ stderr

read_db $out/8_route.odb
source $::env(FLOW_DIR)/net_names.tcl
proc read_routed_parasitics {spef} {
  if {[llength $::corners] == 1} {
    read_spef $spef
    return
  }
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
read_routed_parasitics $routed_spef

# The SDC takes its port budgets from the clock arrival, so it is read after the parasitics.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

proc eco_report {title} {
  utl::redirectFileAppendBegin $::out/reports/8_eco.txt
  puts "== $title"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  foreach corner $::corners {
    set scene {}
    if {[llength $::corners] > 1} {
      set scene [list -scenes $corner]
    }
    puts "-- $corner"
    report_checks {*}$scene -path_delay min_max -format slack_only
    report_check_types {*}$scene -max_slew -max_capacitance -max_fanout -violators
  }
  utl::redirectFileEnd
}
file delete -force $out/reports/8_eco.txt
eco_report "routed database"
report_checks -path_delay max -group_path_count 3 > $out/reports/8_eco_before_max.txt
report_checks -path_delay min -group_path_count 3 > $out/reports/8_eco_before_min.txt

# state before the repair
# A net is routed again when its pins changed, which also catches swapped pins, cloned gates and
# removed buffers on cells that themselves stay as they were.
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# repair
global_route -start_incremental
repair_design {*}$::env(ECO_DESIGN_REPAIR_FLAGS)
repair_timing -setup -repair_tns 100 {*}$::env(ECO_SETUP_REPAIR_FLAGS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# A change between the R, L and SL flavours of a cell keeps its layout apart from the implant, so
# the cell stays in place with its wires.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} name
  return $name
}
set moving [dict create]
set vt_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    dict set moving $name 1
  } elseif {[dict get $masters $name] ne $master} {
    if {[footprint [dict get $masters $name]] eq [footprint $master]} {
      incr vt_swaps
    } else {
      dict set moving $name 1
    }
  }
}
set removed 0
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
utl::info FLW 20 "ECO added or resized [dict size $moving] instances, swapped Vt on $vt_swaps and removed $removed"

# legalize
# Every other placed cell is locked meanwhile, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $moving $name] && [dict get $places $name] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 23 "legalization moved $moved locked instances"
}

# nets whose pins changed, moved or were resized lose their wires
set rerouted [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach term [$net getITerms] {
    if {[dict exists $moving [[$term getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched} {
    dict set rerouted $name $net
  }
}
proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
dict for {name net} $rerouted {
  destroy_wire $net
}
utl::info FLW 21 "ECO reroutes [dict size $rerouted] nets"
global_route -end_incremental

# detailed route of the changed nets
# A detailed route of this database loads every wire of the lane into its workers and needs as much
# memory as a full route, however few nets changed. The changed nets are therefore routed in a
# scratch session from the DEF, where every other net is special and keeps its shapes, patches
# included, as special wires. Their wires are then copied back into this database.
proc wire_from_def {net routing} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $routing]]
  set x 0
  set y 0
  set rect 0
  for {set i 0} {$i < [llength $tokens]} {incr i} {
    set token [lindex $tokens $i]
    switch -- $token {
      + {}
      ROUTED - NEW {
        $encoder newPath [$tech findLayer [lindex $tokens [incr i]]] ROUTED
      }
      RECT {
        set rect 1
      }
      ( {
        set values {}
        while {[set token [lindex $tokens [incr i]]] ne ")"} {
          lappend values $token
        }
        if {$rect} {
          $encoder addRect {*}$values
          set rect 0
          continue
        }
        if {[lindex $values 0] ne "*"} {
          set x [lindex $values 0]
        }
        if {[lindex $values 1] ne "*"} {
          set y [lindex $values 1]
        }
        $encoder addPoint $x $y {*}[lrange $values 2 end]
      }
      default {
        if {[set via [$block findVia $token]] ne "NULL"} {
          $encoder addVia $via
        } elseif {[set via [$tech findVia $token]] ne "NULL"} {
          $encoder addTechVia $via
        } else {
          utl::error FLW 26 "unknown routing token $token on [$net getName]"
        }
      }
    }
  }
  $encoder end
}

# A held net can stand where a changed net has to pass, and the router cannot move it: on L9's routed
# lane, 18 changed nets went from 667 markers to 2 shorts on M2 against held nets and stayed there
# through eleven iterations. A round that ends with markers therefore also routes every held net that
# a marker names, and the scratch route starts again, for at most ECO_ROUTE_ROUNDS rounds.
proc marker_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map [list "\\" ""] $name]]
  }
  return $net
}

# full route
# With ECO_ROUTE_ALL set, every signal net loses its wires and the whole design is routed again in
# this session from the guides, which the incremental global route has given the changed nets. On run
# T29's top, the scratch route of the changed nets against 44,703 held ones still had 8,019 markers
# after three iterations.
if {$::env(ECO_ROUTE_ALL)} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      destroy_wire $net
    }
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $out/reports/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    utl::error FLW 36 "ECO detailed route of the whole design left $violations violations"
  }
  utl::info FLW 37 "ECO detailed route of the whole design clean"
} elseif {[dict size $rerouted] > 0} {
 for {set round 1} {1} {incr round} {
  write_def $out/8_eco_patch.def
  set route_script $out/8_eco_route.tcl
  set file [open $route_script w]
  puts $file "set patch_def $out/8_eco_patch.def"
  puts $file "set routed_def $out/8_eco_routed.def"
  puts $file "set drc_report $out/reports/8_eco_drc.rpt"
  puts $file "set marker_file $out/8_eco_markers.txt"
  puts $file "set iterations $::env(ECO_ROUTE_ITERATIONS)"
  puts $file [list set rerouted [dict keys $rerouted]]
  puts $file {
source $::env(FLOW_DIR)/platform.tcl
read_def $patch_def
set block [ord::get_db_block]
set keep [dict create]
foreach name $rerouted {
  dict set keep $name 1
}

# held nets become special, with their router patches from the DEF
set patches [dict create]
set file [open $patch_def]
set text [read $file]
close $file
set nets [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
unset text
set name {}
foreach line [split $nets \n] {
  if {[regexp {^    - (\S+)} $line -> name]} {
    continue
  }
  if {![dict exists $keep $name] && [regexp {(M\d+) \( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y x1 y1 x2 y2]} {
    dict lappend patches $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
}
unset nets

set tech [ord::get_db_tech]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $keep [$net getName]]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      odb::dbSBox_create $swire [$tech findLayer [lindex $patch 0]] {*}[lrange $patch 1 end] NONE
    }
    dict unset patches [$net getName]
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
if {[dict size $patches] > 0} {
  utl::error FLW 27 "patches of [dict size $patches] nets found no net, such as [lindex [dict keys $patches] 0]"
}
utl::info FLW 28 "$held nets held as special wires"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
set violations [detailed_route_num_drvs]
write_def $routed_def
# the count of markers, then every net that a marker names, as the report spells it
set file [open $marker_file w]
puts $file $violations
if {$violations > 0} {
  if {![file exists $drc_report]} {
    utl::error FLW 32 "$violations markers but no marker report $drc_report"
  }
  set report [open $drc_report]
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          puts $file [string range $source 4 end]
        }
      }
    }
  }
  close $report
}
close $file
}
  close $file
  file delete -force $out/8_eco_markers.txt
  exec env CORNER=slow openroad -no_init -no_splash -threads $::env(THREADS) -exit \
    -log $out/logs/8_eco_route_$round.log $route_script >@ stdout 2>@ stderr
  set file [open $out/8_eco_markers.txt]
  set names [lassign [split [string trim [read $file]] \n] violations]
  close $file
  if {![string is integer -strict $violations]} {
    utl::error FLW 33 "unreadable marker count in $out/8_eco_markers.txt"
  }
  if {$violations == 0} {
    utl::info FLW 31 "ECO detailed route clean in round $round"
    break
  }
  set added 0
  foreach name [lsort -unique $names] {
    set net [marker_net $block $name]
    if {$net eq "NULL"} {
      utl::error FLW 34 "marker net $name is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} {
      continue
    }
    destroy_wire $net
    dict set rerouted [$net getName] $net
    incr added
  }
  if {$round >= $::env(ECO_ROUTE_ROUNDS) || $added == 0} {
    utl::error FLW 22 "ECO detailed route left $violations violations in round $round"
  }
  utl::info FLW 35 "ECO round $round left $violations markers: $added held nets that they name are routed again"
 }

  # wires of the changed nets from the scratch session
  set file [open $out/8_eco_routed.def]
  set text [read $file]
  close $file
  set nets [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
  unset text
  set copied 0
  foreach entry [lrange [split [string map [list "\n    - " \x01] $nets] \x01] 1 end] {
    set name [lindex [split $entry] 0]
    if {![dict exists $rerouted $name]} {
      continue
    }
    set start [string first "+ ROUTED" $entry]
    if {$start < 0} {
      continue
    }
    wire_from_def [dict get $rerouted $name] [string trimright [string range $entry $start end] " ;\n"]
    incr copied
  }
  utl::info FLW 29 "wires of $copied changed nets copied from the scratch route"
  dict for {name net} $rerouted {
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      utl::error FLW 30 "$name has no wires after the scratch route"
    }
  }
}

# The database is written before extraction, which would drop the router's patches.
write_db $out/8_1_eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_1_eco.spef
read_routed_parasitics $out/8_1_eco.spef
eco_report "after the ECO"
report_checks -path_delay max -group_path_count 3 > $out/reports/8_eco_after_max.txt
report_checks -path_delay min -group_path_count 3 > $out/reports/8_eco_after_min.txt
