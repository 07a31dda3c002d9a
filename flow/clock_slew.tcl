# clock pin slew
# Sign-off allows 60 ps of slew at the clock pins at TT. The tree builder sizes its own buffers, but
# the delay buffers of the leaf balance and of the routed balance are all CTS_DELAY_BUFFER, and the
# last of each chain drives the whole leaf that the tree builder had given a larger buffer; the clock
# gates keep the size that synthesis gave them; and the wires from the root to the lanes' pins and to
# far gates got repeaters only where they were long. On run T29's routed top 493 clock pins were over
# 60 ps at TT, the worst at 196.5 ps; on run T30's tree, with placement parasitics at SS, lane 1's
# clock pin, 166 um from the delay buffer at the root that drives it, saw 274 ps. Each buffer or clock
# gate that drives a clock net whose loads see more than CLOCK_SLEW_LIMIT (ps, over the corners
# loaded) is swapped for the next size of its kind, in the same threshold voltage, and the nets are
# measured again, until none is over or no size is left; a swap that takes less than a tenth off is
# undone, since such a net's slew comes from its wire. A net still over the limit then gets a repeater
# halfway to its loads that lie more than 50 um from the driver, which drives them. The hardened
# blocks' gates at the root are left as they are.
namespace eval clock_slew {
  variable sizes {
    BUF {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
    ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  }

  # The next larger master of an instance's kind, or NULL.
  proc next_master {inst} {
    variable sizes
    set name [[$inst getMaster] getName]
    if {![regexp {^((BUF|ICG)x[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $name -> size kind vt]} {
      return NULL
    }
    set ladder [dict get $sizes $kind]
    set index [lsearch -exact $ladder $size]
    if {$index < 0 || $index + 1 >= [llength $ladder]} {
      return NULL
    }
    return [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$vt]
  }

  # {slew net driver} for each clock net driven by a buffer or clock gate, with the worst slew at its
  # input loads.
  proc clock_nets {} {
    # Slews are read from the timing graph, which a full timing update brings up to date after edits.
    sta::worst_slack_cmd max
    set block [ord::get_db_block]
    set found {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]] || [string match *u_gate.u_cell [$inst getName]]} {
        continue
      }
      set worst 0.0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set pin [sta::find_pin [$load getName]]
        if {$pin eq "NULL" || $pin eq ""} {
          utl::error FLW 63 "clock load [$load getName] has no timing pin"
        }
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} {
          set worst [expr {max($worst, $slew)}]
        }
      }
      lappend found [list $worst $net $inst]
    }
    return [lsort -real -decreasing -index 0 $found]
  }

  proc report {label nets limit} {
    set over 0
    foreach item $nets {
      if {[lindex $item 0] > $limit} {
        incr over
      }
    }
    utl::info FLW 60 "clock slew $label: $over of [llength $nets] clock nets over $limit ps"
    foreach item [lrange $nets 0 9] {
      lassign $item slew net inst
      set loads 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      utl::info FLW 61 "  [format %.1f $slew] ps on [$net getName], [$inst getName] ([[$inst getMaster] getName]), $loads loads"
    }
  }

  # A repeater halfway between a net's driver and its loads more than far_um away, driving those loads.
  variable repeaters 0
  proc add_repeater {net inst far_um} {
    variable repeaters
    set block [ord::get_db_block]
    lassign [[$inst findITerm Y] getAvgXY] found driver_x driver_y
    if {!$found} {
      lassign [$inst getLocation] driver_x driver_y
    }
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [$load getAvgXY] found x y
      if {!$found} {
        lassign [[$load getInst] getLocation] x y
      }
      if {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu $far_um]} {
        lappend far $load
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {![llength $far]} {
      return 0
    }
    set x [expr {int(($driver_x + $sum_x / [llength $far]) / 2)}]
    set y [expr {int(($driver_y + $sum_y / [llength $far]) / 2)}]
    incr repeaters
    set name clock_slew_repeater_$repeaters
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    if {$buffer eq "NULL" || $new_net eq "NULL"} {
      utl::error FLW 65 "clock repeater $name exists already"
    }
    $new_net setSigType CLOCK
    foreach load $far {
      $load disconnect
      $load connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return 1
  }

  proc repair {limit estimate} {
    set nets [clock_nets]
    report before $nets $limit
    # A swap that takes less than a tenth off its net's slew is undone: the slew of such a net comes
    # from its wire, not from its driver.
    set stuck [dict create]
    set swapped [dict create]
    for {set pass 1} {$pass <= 6} {incr pass} {
      set tried {}
      foreach item $nets {
        lassign $item slew net inst
        if {$slew <= $limit} {
          break
        }
        if {[dict exists $stuck [$inst getName]]} {
          continue
        }
        set master [next_master $inst]
        if {$master ne "NULL"} {
          lappend tried [list $inst [$inst getMaster] $slew]
          $inst swapMaster $master
        }
      }
      if {![llength $tried]} {
        break
      }
      {*}$estimate
      set slews [dict create]
      foreach item [clock_nets] {
        dict set slews [[lindex $item 2] getName] [lindex $item 0]
      }
      set undone 0
      foreach item $tried {
        lassign $item inst old_master old_slew
        set name [$inst getName]
        if {[dict exists $slews $name] && [dict get $slews $name] > 0.9 * $old_slew} {
          $inst swapMaster $old_master
          dict set stuck $name 1
          incr undone
        } else {
          dict set swapped $name 1
        }
      }
      if {$undone} {
        {*}$estimate
      }
      set nets [clock_nets]
    }
    set added 0
    for {set round 1} {$round <= 3} {incr round} {
      set round_added 0
      foreach item $nets {
        lassign $item slew net inst
        if {$slew <= $limit} {
          break
        }
        incr round_added [add_repeater $net $inst 50.0]
      }
      if {!$round_added} {
        break
      }
      incr added $round_added
      {*}$estimate
      set nets [clock_nets]
    }
    utl::info FLW 64 "clock slew: $added repeaters halfway to loads more than 50 um from their driver"
    report after $nets $limit
    utl::info FLW 62 "clock slew: [dict size $swapped] clock buffers and gates swapped for a larger size, [dict size $stuck] left where a larger size took less than a tenth off"
    return [dict size $swapped]
  }
}
