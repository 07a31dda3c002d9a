set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set top_out $::env(CHECK_TOP_OUT)
set lane_out $::env(CHECK_LANE_OUT)
set reports $::env(CHECK_REPORTS)
set skew_limit 100.0
set name vpe_top_flat_timing_${mode}_$corner
set limit "setup and hold WNS >= 0"

proc fail_to_run {name limit message} {
  puts "CHECK $name FAIL none ($limit) cannot run: $message"
  exit 2
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc require {path} {
  if {![file isfile $path]} {
    error "no file $path"
  }
  return $path
}

if {[catch {
  suppress_msg 1212 1521
  file mkdir $reports

  # cell views
  # Standard cells come first, so that the session works in ps and fF as the SDC does. The SRAMs have
  # a typical view only, which the SDC derates.
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [require [lindex [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*] 0]]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_2048x39} {
    read_liberty [require $lib_dir/$macro.lib]
  }

  # both levels, linked flat
  read_verilog [require $lane_out/layout/final.v]
  read_verilog [require $top_out/layout/final.v]
  link_design vpe_top

  # A cell that no Liberty describes becomes a black box and drops out of timing, which only filler,
  # decap and tap cells may.
  set boxes {}
  set instances [sta::leaf_instance_iterator]
  while {[$instances has_next]} {
    set inst [$instances next]
    if {[get_property $inst liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst cell] name]]} {
      lappend boxes [get_full_name $inst]
    }
  }
  $instances finish
  if {[llength $boxes]} {
    error "[llength $boxes] instances have no timing view, for example [lindex $boxes 0]"
  }

  set lanes {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "vpe_lane"} {
      lappend lanes [get_full_name $cell]
    }
  }
  if {[llength $lanes] != 4} {
    error "[llength $lanes] vpe_lane instances, not 4"
  }

  # parasitics
  # The SDC sets port loads, which are timed wrongly when read after the parasitics, so the parasitics
  # are read once for the SDC's mean clock arrival and again after it.
  proc read_parasitics {top_out lane_out lanes corner} {
    read_spef [require $top_out/parasitics/$corner.spef]
    foreach lane $lanes {
      read_spef -path $lane [require $lane_out/parasitics/$corner.spef]
    }
  }
  read_parasitics $top_out $lane_out $lanes $corner

  # constraints of the mode
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc [require $::env(CHECK_SDC)]
  set_propagated_clock [all_clocks]

  # OpenSTA passes no rising edge through a clock gate whose enable is held at 1, by a tie cell or by
  # case analysis, and the registers behind it drop out of timing. Gate enables are therefore taken as
  # unknown, so that every gate passes the clock, and the warning that they differ from the propagated
  # constant is expected.
  foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
    set_logic_dc [get_pins [get_full_name $gate]/ENA]
  }
  read_parasitics $top_out $lane_out $lanes $corner

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> driver]} {
      continue
    }
    set pins [get_pins -quiet $driver]
    if {![llength $pins]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pins]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $driver
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] loaded nets have no parasitics, for example the one driven by [lindex $missing 0]"
  }

  # slack
  set setup_wns [sta::worst_slack_cmd max]
  set setup_tns [sta::total_negative_slack_cmd max]
  set hold_wns [sta::worst_slack_cmd min]
  set hold_tns [sta::total_negative_slack_cmd min]
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/${mode}_${corner}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/${mode}_${corner}_hold.rpt

  # clock arrival at every register and macro clock pin, both levels together
  # Registers clocked on the falling edge (the lane gates' enable registers at the root) capture half a
  # period away from the others, so they are left out of the skew figure and listed by name.
  set arrivals {}
  set unreached {}
  set falling {}
  if {$mode eq "func"} {
    foreach pin [all_registers -clock_pins] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[regexp {^(DFFL|SDFL|DLL)} $cell]} {
        lappend falling [get_full_name $pin]
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        lappend unreached [get_full_name $pin]
        continue
      }
      foreach clock [get_property $pin clocks] {
        dict lappend arrivals [get_name $clock] [list $arrival [get_full_name $pin]]
      }
    }
    if {![dict size $arrivals]} {
      error "no register clock pin has a clock"
    }
  }
} message]} {
  fail_to_run $name $limit $message
}

set failed 0
set passed [expr {$setup_wns >= 0 && $hold_wns >= 0}]
set verdict [expr {$passed ? "PASS" : "FAIL"}]
puts "CHECK $name $verdict setup [picoseconds $setup_wns] ps (TNS [picoseconds $setup_tns]),\
  hold [picoseconds $hold_wns] ps (TNS [picoseconds $hold_tns]) ($limit)"
incr failed [expr {!$passed}]

# The skew is judged on the late arrival of the rising edge, derated as the SDC says, in each clock
# domain.
if {$mode eq "func"} {
  puts "  [llength $falling] falling-edge register clock pins left out of the skew figure: [join $falling {, }]"
  set figures {}
  set worst 0.0
  dict for {clock pins} $arrivals {
    set sorted [lsort -real -index 0 $pins]
    lassign [lindex $sorted 0] early early_pin
    lassign [lindex $sorted end] late late_pin
    set skew [expr {$late - $early}]
    set worst [expr {max($worst, $skew)}]
    lappend figures "$clock [format %.1f $skew] ps over [llength $pins] pins"
    puts "  $clock: earliest [format %.1f $early] ps at $early_pin, latest [format %.1f $late] ps at $late_pin"

    # arrivals of each level
    set parts {}
    foreach entry $sorted {
      set part [lindex [split [lindex $entry 1] /] 0]
      if {$part ni $lanes} {
        set part top
      }
      dict lappend parts $part [lindex $entry 0]
    }
    dict for {part times} $parts {
      puts "  $clock $part: [format %.1f [lindex $times 0]] to [format %.1f [lindex $times end]] ps over [llength $times] pins"
    }
  }
  if {[llength $unreached]} {
    puts "  [llength $unreached] clock pins get no rising edge, for example [lindex $unreached 0]"
    lappend figures "[llength $unreached] pins without an arrival"
  }
  set passed [expr {$worst <= $skew_limit && ![llength $unreached]}]
  puts "CHECK vpe_top_flat_skew_$corner [expr {$passed ? "PASS" : "FAIL"}] [join $figures {, }]\
    (at most [format %.0f $skew_limit] ps in each clock domain)"
  incr failed [expr {!$passed}]
}

exit [expr {$failed ? 1 : 0}]
