# clock balance on routed wires
# The tree stage balances the top's registers against the lanes' with placement estimates, where every
# clock wire has M5's resistance. On T20's global route the top's registers came out 77 ps after the
# lanes' (826.7 against about 750 ps at SS) and the ingress's another 63 ps later, so the broadcast
# bus into the lanes missed by 190.9 ps while the lanes' results into the egress's gates missed by
# 155.6 ps. The clock is therefore measured on the stage's global route, ahead of repair: the lane pins
# are brought to the latest one, and the delay between the clock port and the top's tree is taken out
# or added until the top's registers meet the lanes' again. Clock groups whose paths miss on one side
# only are then moved by one delay buffer at a time (useful skew). The new buffers are legalised and
# routed with the repair's.
# The step runs on the stage's first global route, and the repair stage routes the balanced design
# again before it repairs it. GRT_CLOCK_BALANCE=0 in the environment turns it off.
if {[info exists ::env(GRT_CLOCK_BALANCE)] && $::env(GRT_CLOCK_BALANCE) eq "0"} {
  return
}

source $::env(FLOW_DIR)/clock_latency.tcl
set block [ord::get_db_block]

set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
set step $::env(CTS_DELAY_STEP)

# A buffer that drives new_net from the given net, with the loads moved onto new_net.
proc insert_clock_buffer {block master name source loads x y} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  if {$buffer eq "NULL" || $net eq "NULL"} {
    utl::error FLW 49 "clock buffer $name exists already"
  }
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The loads of a delay buffer go back onto its input net, and the buffer and its net are removed.
proc remove_clock_buffer {buffer} {
  set source [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $source
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# The estimate goes through placement parasitics first: after the step's own changes to the netlist,
# the repair that follows stopped with EST-0104 unless the estimate had been reset that way.
proc routed_estimate {} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# clock pin slew, first on the tree as built, so that the lanes' clock pins are balanced with the
# drivers they keep
source $::env(FLOW_DIR)/clock_slew.tcl
clock_slew::repair $::env(CLOCK_SLEW_LIMIT) routed_estimate

# lane pins
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(BLOCKS)} {
    lappend lanes $inst
  }
}
set lane_master [[[lindex $lanes 0] getMaster] getName]
set latest 0.0
foreach lane $lanes {
  set latest [expr {max($latest, [pin_latency [$lane getName]/clk_core])}]
}
foreach lane $lanes {
  set name [$lane getName]
  set added 0
  while {$added < 10 && $latest - [pin_latency $name/clk_core] > $step / 2.0} {
    set pin_net [[$lane findITerm clk_core] getNet]
    set driver [$pin_net getFirstOutput]
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] x y
    incr added
    set buffer [odb::dbInst_create $block $delay_master ${name}_routed_delay_$added]
    set net [odb::dbNet_create $block ${name}_routed_delay_$added]
    $net setSigType CLOCK
    if {[string match BUF* [[$driver_inst getMaster] getName]]} {
      # The new buffer goes ahead of the buffer that drives the pin net, which keeps driving the wire
      # to the pin. On run T30 each new buffer drove the pin net itself: lane 1's pin, 83 um from the
      # BUFx4 delay buffers, read 175.8 ps of slew at TT at sign-off.
      set input [$driver_inst findITerm A]
      set source [$input getNet]
      $input disconnect
      $input connect $net
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
    } else {
      # the new buffer drives the lane's pin net from a net of its own, which the old driver now drives
      $driver disconnect
      $driver connect $net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $pin_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    routed_estimate
  }
  utl::info FLW 46 "$name clock pin [format %.1f [pin_latency $name/clk_core]] ps on routed wires with $added delay buffers, latest pin [format %.1f $latest] ps"
}

# the top's registers against the lanes'
# A lane's registers arrive at its clock pin's arrival plus the lane's insertion at the slew there,
# read from the lane's table of insertion against pin slew at SS. The single figure that the tree stage
# reads was measured behind the lane SDC's BUFx2 driver, with 124 ps of slew at the pin, and counts
# about 40 ps more insertion than a pin driven by this level's clock buffers sees; flat timing of run
# T29 with L10 put the lanes' registers about that much ahead of the top's.
set file [open $::env(BUILD)/$lane_master/${lane_master}_slow.latency_slew]
set lane_table {}
foreach line [split [string trim [read $file]] \n] {
  lappend lane_table [lrange $line 0 1]
}
close $file
if {[llength $lane_table] < 2} {
  utl::error FLW 71 "the lane's table of insertion against pin slew has [llength $lane_table] lines"
}
proc lane_latency_at {table slew} {
  lassign [lindex $table 0] low_slew low_latency
  if {$slew <= $low_slew} {
    return $low_latency
  }
  foreach point [lrange $table 1 end] {
    lassign $point high_slew high_latency
    if {$slew <= $high_slew} {
      return [expr {$low_latency + ($high_latency - $low_latency) * ($slew - $low_slew) / ($high_slew - $low_slew)}]
    }
    lassign $point low_slew low_latency
  }
  return $low_latency
}
proc lanes_register_mean {lanes table} {
  set total 0.0
  foreach lane $lanes {
    set pin [get_pins [$lane getName]/clk_core]
    set slew [get_property $pin slew_max]
    set latency [lane_latency_at $table $slew]
    set total [expr {$total + [pin_latency [$lane getName]/clk_core] + $latency}]
  }
  return [expr {$total / [llength $lanes]}]
}
foreach lane $lanes {
  set slew [get_property [get_pins [$lane getName]/clk_core] slew_max]
  utl::info FLW 72 "[$lane getName] clock pin slew [format %.1f $slew] ps, insertion [format %.1f [lane_latency_at $lane_table $slew]] ps"
}
set port_net [[$block findBTerm clk_core] getNet]
lassign [[$block findBTerm clk_core] getFirstPinLocation] found port_x port_y
set previous_gap 0.0
for {set round 0} {$round < 20} {incr round} {
  set own [mean_register_latency clk_core $lane_master]
  set lanes_mean [lanes_register_mean $lanes $lane_table]
  set gap [expr {$own - $lanes_mean}]
  utl::info FLW 47 "routed balance $round: registers [format %.1f $own] ps, lanes [format %.1f $lanes_mean] ps"
  if {abs($gap) <= $step / 2.0 || $gap * $previous_gap < 0} {
    break
  }
  set previous_gap $gap
  # The tree stage's delay chain (clk_core_delay_*) stands either between the port and the top's tree
  # or between the port and the lanes' gates, as the tree stage found the blocks or the top early. On
  # run T30's tree it stands ahead of the gates; taking a buffer out of it there makes the lanes earlier.
  set gate_clocks {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_gate.u_cell [$inst getName]]} {
      lappend gate_clocks [$inst findITerm CLK]
    }
  }
  set gate_net [[lindex $gate_clocks 0] getNet]
  set gate_path {}
  set net $gate_net
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend gate_path [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  set tree_chain [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match clk_core_delay_* [$inst getName]] && [$inst getName] ni $gate_path ? [$inst getName] : [continue]}
  }]]
  set gate_driver [lindex $gate_path 0]
  if {$gap > 0 && [llength $tree_chain]} {
    # the top is late: the buffer of the chain next to the tree goes first
    remove_clock_buffer [$block findInst [lindex $tree_chain 0]]
  } elseif {$gap > 0} {
    # the top is late with no chain ahead of its tree: the lanes' gates are delayed
    lassign [[[lindex $gate_clocks 0] getInst] getLocation] gate_x gate_y
    insert_clock_buffer $block $delay_master lane_gates_routed_delay_$round $gate_net $gate_clocks \
      $gate_x [expr {$gate_y + [ord::microns_to_dbu 3.0]}]
  } elseif {[string match clk_core_delay_* $gate_driver]} {
    # the top is early and a chain delays the lanes' gates: its buffer next to the gates goes first
    remove_clock_buffer [$block findInst $gate_driver]
  } else {
    # the top is early: a buffer goes between the port and the top's tree
    set tree_loads {}
    foreach load [$port_net getITerms] {
      set load_master [[[$load getInst] getMaster] getName]
      if {[$load isInputSignal] && ![string match ICG* $load_master] && ![string match DFFLQN* $load_master]
          && [[$load getInst] getName] ni $gate_path} {
        lappend tree_loads $load
      }
    }
    insert_clock_buffer $block $delay_master clk_core_routed_delay_$round $port_net $tree_loads \
      $port_x [expr {$port_y + [ord::microns_to_dbu 2.0]}]
  }
  routed_estimate
}
# Port budgets follow the mean clock arrival, which the balance has moved, so the constraints are read
# again, as after the tree.
proc read_constraints {} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  routed_estimate
}
read_constraints

# useful skew
# A clock group is a leaf net that drives only registers, or a clock gate with every register below
# it. The tree builder's dummy loads (clkload*) on a clock net are no sinks here. Where the paths
# that a group captures miss and those it launches have at least four delay steps more slack, the
# group gets one more delay buffer; in the opposite case it loses the last delay buffer of the tree
# stage, where it has one. A clock gate counts its enable as a capture, and a gate whose enable
# misses first takes the delay buffers that every leaf below it has in common ahead of itself: the
# tree stage's hoist skips a gate whose branch holds a dummy load, and on T20 such a gate of the
# egress was clocked 230 ps ahead of its registers, with four delay buffers on each of its leaves.
# The lanes' gates stay as they are.
proc pin_slack {pin {min_max max}} {
  set slack [get_property $pin slack_$min_max]
  if {![string is double -strict $slack] || $slack > 1e6} {
    return 1e6
  }
  return $slack
}

# Setup slack at the data input and at the output, and hold slack at the data and scan inputs and at
# the output, of a register; each over both corners.
proc register_slacks {cell} {
  set capture 1e6
  set launch 1e6
  set capture_hold 1e6
  set launch_hold 1e6
  foreach pin [get_pins -of_objects $cell] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "D"} {
      set capture [expr {min($capture, [pin_slack $pin])}]
    }
    if {$name in {D SI}} {
      set capture_hold [expr {min($capture_hold, [pin_slack $pin min])}]
    } elseif {$name in {Q QN}} {
      set launch [expr {min($launch, [pin_slack $pin])}]
      set launch_hold [expr {min($launch_hold, [pin_slack $pin min])}]
    }
  }
  return [list $capture $launch $capture_hold $launch_hold]
}

# Only the tree stage's delay buffers are taken out. A buffer that this step added stays: with one of
# them removed again in a later pass, the repair that follows crashed in the router's pin access
# (signal 11 under GlobalRouter::addDirtyNet), which still held the removed instance.
proc is_delay_buffer {inst} {
  set name [$inst getName]
  return [expr {[[$inst getMaster] getName] eq $::env(CTS_DELAY_BUFFER)
    && [string match *_delay_* $name] && ![string match *_routed_delay_* $name]}]
}

proc is_dummy_load {inst} {
  return [string match clkload* [$inst getName]]
}

# The number of delay buffers in a row that drive a net, each alone on its input net.
proc delay_chain {net} {
  set count 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_delay_buffer [$driver getInst]]} {
      return $count
    }
    set input [[[$driver getInst] findITerm A] getNet]
    set loads 0
    foreach load [$input getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      return [expr {$count + 1}]
    }
    incr count
    set net $input
  }
}

set skew_margin [expr {4.0 * $step}]
# A register group is clocked later only while its inputs' hold slack covers one step and the hold
# margin, and earlier only while its outputs' does. Without that, on T21's route the step took hold
# from -61.8 to -185.6 ps (the ingress's lane_hold registers and the egress's read-out registers).
set hold_need [expr {$step + $::env(HOLD_MARGIN)}]
set skew_count 0
set gate_hoists 0
for {set pass 1} {$pass <= 5} {incr pass} {
  sta::worst_slack_cmd max
  # registers by leaf net
  set cells [dict create]
  set leaf_cells [dict create]
  foreach cell [all_registers -clock clk_core -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    dict set cells [$inst getName] $cell
    dict lappend leaf_cells [[$clock getNet] getName] $cell
  }
  set gate_cells [dict create]
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    dict set gate_cells [[sta::sta_to_db_inst $cell] getName] $cell
  }
  set added 0
  set removed 0
  set hoisted 0
  # clock gates
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [string match *u_gate.u_cell [$gate getName]]} {
      continue
    }
    set clock_term [$gate findITerm CLK]
    set gclk [[$gate findITerm GCLK] getNet]
    if {[$clock_term getNet] eq "NULL" || $gclk eq "NULL"} {
      continue
    }
    set members {}
    set leaf_nets {}
    set pure 1
    set pending [list $gclk]
    while {[llength $pending] && $pure} {
      set pending [lassign $pending net]
      if {$net eq "NULL"} {
        continue
      }
      set leaf 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[is_dummy_load $inst]} {
          continue
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        } elseif {[dict exists $cells [$inst getName]]} {
          lappend members [dict get $cells [$inst getName]]
          set leaf 1
        } else {
          set pure 0
        }
      }
      if {$leaf} {
        lappend leaf_nets $net
      }
    }
    if {!$pure || ![llength $members]} {
      continue
    }
    set enable [pin_slack [get_pins -of_objects [dict get $gate_cells [$gate getName]] -filter "lib_pin_name == ENA"]]
    set capture $enable
    set launch 1e6
    set capture_hold [pin_slack [get_pins -of_objects [dict get $gate_cells [$gate getName]] -filter "lib_pin_name == ENA"] min]
    set launch_hold 1e6
    foreach cell $members {
      lassign [register_slacks $cell] c l ch lh
      set capture [expr {min($capture, $c)}]
      set launch [expr {min($launch, $l)}]
      set capture_hold [expr {min($capture_hold, $ch)}]
      set launch_hold [expr {min($launch_hold, $lh)}]
    }
    lassign [$gate getLocation] x y
    if {$enable < 0} {
      set common 1000
      foreach net $leaf_nets {
        set common [expr {min($common, [delay_chain $net])}]
      }
      if {$common > 0} {
        foreach net $leaf_nets {
          for {set index 0} {$index < $common} {incr index} {
            set driver [[$net getFirstOutput] getInst]
            set input [[$driver findITerm A] getNet]
            remove_clock_buffer $driver
            set net $input
          }
        }
        for {set index 0} {$index < $common} {incr index} {
          insert_clock_buffer $block $delay_master useful_skew_[incr skew_count] [$clock_term getNet] \
            [list $clock_term] $x $y
        }
        incr hoisted $common
        continue
      }
    }
    set clock_driver [[$clock_term getNet] getFirstOutput]
    if {$capture < 0 && $launch - $capture > $skew_margin && $capture_hold > $hold_need} {
      insert_clock_buffer $block $delay_master useful_skew_[incr skew_count] [$clock_term getNet] \
        [list $clock_term] $x $y
      incr added
    } elseif {$launch < 0 && $capture - $launch > $skew_margin && $launch_hold > $hold_need && $clock_driver ne "NULL"
              && [is_delay_buffer [$clock_driver getInst]]
              && [llength [lmap load [[$clock_term getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]] == 1} {
      remove_clock_buffer [$clock_driver getInst]
      incr removed
    }
  }
  # leaf nets
  dict for {net_name members} $leaf_cells {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set pure 1
    set loads {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lappend loads $load
      if {![dict exists $cells [[$load getInst] getName]] && ![is_dummy_load [$load getInst]]} {
        set pure 0
      }
    }
    if {!$pure || [llength $members] != [llength [lmap load $loads {expr {[is_dummy_load [$load getInst]] ? [continue] : $load}}]]} {
      continue
    }
    set capture 1e6
    set launch 1e6
    set capture_hold 1e6
    set launch_hold 1e6
    foreach cell $members {
      lassign [register_slacks $cell] c l ch lh
      set capture [expr {min($capture, $c)}]
      set launch [expr {min($launch, $l)}]
      set capture_hold [expr {min($capture_hold, $ch)}]
      set launch_hold [expr {min($launch_hold, $lh)}]
    }
    if {$capture < 0 && $launch - $capture > $skew_margin && $capture_hold > $hold_need} {
      lassign [[$driver getInst] getLocation] x y
      insert_clock_buffer $block $delay_master useful_skew_[incr skew_count] $net $loads $x $y
      incr added
    } elseif {$launch < 0 && $capture - $launch > $skew_margin && $launch_hold > $hold_need
              && [is_delay_buffer [$driver getInst]]} {
      remove_clock_buffer [$driver getInst]
      incr removed
    }
  }
  routed_estimate
  incr gate_hoists $hoisted
  utl::info FLW 48 "useful skew pass $pass: $hoisted delay buffers moved ahead of clock gates, $added added, $removed removed, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
  if {$added + $removed + $hoisted == 0} {
    break
  }
}
read_constraints

# clock pin slew again, after the balance and the useful skew have placed their delay buffers
clock_slew::repair $::env(CLOCK_SLEW_LIMIT) routed_estimate
read_constraints
