set out $::env(POWER_IR_OUT)
set platform $::env(PLATFORM_DIR)
set scale $::env(POWER_IR_SCALE)
set supply $::env(POWER_IR_SUPPLY)
set_thread_count $::env(THREADS)
file mkdir $out

read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# units
# The session takes its units from a kit Liberty that holds none of the design's cells, so that no
# instance gets a power of its own from timing.
set units_lib $platform/lib/NLDM/asap7sc7p5t_DFFHQNV2X_RVT_TT_nldm_FAKE.lib
foreach inst [$block getInsts] {
  if {[string match DFFHQNV2X* [[$inst getMaster] getName]]} {
    error "[$inst getName] uses a cell of $units_lib"
  }
}
read_liberty $units_lib

# grid resistance
# The platform gives M8 and M9 no resistance, so they get the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# instance power map, scaled to the load that the drop is judged at
set count 0
set total 0.0
foreach map_file $::env(POWER_IR_MAPS) {
  set file [open $map_file]
  while {[gets $file line] >= 0} {
    lassign [split $line " "] name power
    if {[$block findInst $name] eq "NULL"} {
      error "$map_file: no instance $name"
    }
    set power [expr {$power * $scale}]
    set_pdnsim_inst_power -inst $name -power $power
    set total [expr {$total + $power}]
    incr count
  }
  close $file
}
puts "power map: $count instances, [format %.3f [expr {$total * 1e3}]] mW at $scale times the run's power"

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# bumps
# VDD and VSS bumps lie on one grid each, VSS offset from VDD in x and y. A bump feeds its net where
# its pad covers the net's top-layer straps. One that covers none of them stops the analysis, since
# the solver would tie it to the nearest node instead. Without bumps a level is fed at its own pins.
set source_args {}
if {[info exists ::env(POWER_IR_BUMP_PITCH)]} {
  set pitch $::env(POWER_IR_BUMP_PITCH)
  set size $::env(POWER_IR_BUMP_SIZE)
  lassign $::env(POWER_IR_BUMP_ORIGIN) origin_x origin_y
  set vss_offset $::env(POWER_IR_BUMP_OFFSET)
  set die [$block getDieArea]
  set die_x [ord::dbu_to_microns [$die xMax]]
  set die_y [ord::dbu_to_microns [$die yMax]]
  set half [ord::microns_to_dbu [expr {$size / 2.0}]]
  foreach net {VDD VSS} offset [list 0.0 $vss_offset] {
    set db_net [$block findNet $net]
    set top_level 0
    set straps {}
    foreach swire [$db_net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > $top_level} {
          set top_level $level
          set straps {}
        }
        if {$level == $top_level} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set file [open $out/$net.vsrc w]
    set bumps 0
    set start_x [expr {$origin_x + $offset}]
    set start_y [expr {$origin_y + $offset}]
    while {$start_x < 0} {
      set start_x [expr {$start_x + $pitch}]
    }
    while {$start_y < 0} {
      set start_y [expr {$start_y + $pitch}]
    }
    for {set x $start_x} {$x < $die_x} {set x [expr {$x + $pitch}]} {
      for {set y $start_y} {$y < $die_y} {set y [expr {$y + $pitch}]} {
        set center_x [ord::microns_to_dbu $x]
        set center_y [ord::microns_to_dbu $y]
        set landed 0
        foreach strap $straps {
          lassign $strap x0 y0 x1 y1
          if {$x0 <= $center_x + $half && $x1 >= $center_x - $half && $y0 <= $center_y + $half && $y1 >= $center_y - $half} {
            set landed 1
            break
          }
        }
        if {!$landed} {
          error "$net bump at ($x, $y) um covers no $net strap on routing level $top_level"
        }
        puts $file "$x,$y,$size,[expr {$net eq "VDD" ? $supply : 0.0}]"
        incr bumps
      }
    }
    close $file
    if {$bumps == 0} {
      error "no $net bump lies on the die"
    }
    puts "$net: $bumps bumps at a pitch of $pitch um, [llength $straps] straps on routing level $top_level"
    dict set source_args $net [list -vsrc $out/$net.vsrc]
  }
}

# static drop of each rail
foreach net {VDD VSS} {
  set args {}
  if {[dict exists $source_args $net]} {
    set args [dict get $source_args $net]
  }
  analyze_power_grid -net $net {*}$args -voltage_file $out/$net.voltage.csv
}
