set level $::env(POWER_LEVEL)
set out $::env(POWER_LEVEL_OUT)
set activity $::env(POWER_ACTIVITY)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)
file mkdir $out

read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# typical corner
# Standard cells come first, so that the session works in ps and fF as the constraints do.
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                   OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
set macros {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocks [$inst getName]
    lappend macros [$master getName]
  }
}
foreach macro [lsort -unique $macros] {
  if {[file exists $lib_dir/$macro.lib]} {
    read_liberty $lib_dir/$macro.lib
  } else {
    read_liberty $::env(POWER_BLOCK_DIR)/$macro/${macro}_typical.lib
  }
}

set ::env(SIGNOFF_MODE) func
read_sdc constraints/$level.sdc

# parasitics
# A routed database is extracted. A placed one, while the flow is being built, gets estimates from
# the placement with the platform's layer values.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$level.spef
  read_spef $out/$level.spef
  set parasitics extracted
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics placement
}

# activity sources
# Flops keep their register's name with a _reg suffix, and cells with only QN carry the inverted
# value. Macro and block outputs follow the RTL's ports of the same instance.
set sources_file $out/sources.txt
set file [open $sources_file w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        puts $file "[$inst getName] [[$iterm getMTerm] getName] port"
      }
    }
  } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
    if {[$master findMTerm Q] ne "NULL"} {
      puts $file "[$inst getName] Q Q"
    } else {
      puts $file "[$inst getName] QN QN"
    }
  }
}
close $file

# Tie cells have no function in the kit's Liberty, so OpenSTA would give them an input's default
# activity and feed it into the logic they hold.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master - level_name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        sta::set_power_pin_activity $pin 0.0 [expr {$level_name eq "HI" ? 1.0 : 0.0}]
      }
    }
  }
}

# clocks and the ports they enter at
set clock_names {}
set clock_ports {}
set clock_periods {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
  lappend clock_ports [get_full_name [get_property $clock sources]]
  lappend clock_periods [get_property $clock period]
}

proc write_summary {path values} {
  set file [open $path w]
  puts $file "\{"
  set items {}
  foreach {key value} $values {
    if {[string is double -strict $value]} {
      lappend items "  \"$key\": $value"
    } else {
      lappend items "  \"$key\": \"$value\""
    }
  }
  puts $file [join $items ",\n"]
  puts $file "\}"
  close $file
}

# macro and block outputs
# OpenSTA propagates activity only from ports and registers, and leaves logic behind a macro output
# unknown. In this session each such net is therefore moved from the macro pin to a port of its own,
# which takes the pin's activity. The database is not written back.
set seed_ports {}
set seed_number 0
foreach name $blocks {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    $iterm disconnect
    set port_name power_seed_[incr seed_number]
    set bterm [odb::dbBTerm_create $net $port_name]
    $bterm setIoType INPUT
    dict set seed_ports [string map {\\ {}} "$name/[[$iterm getMTerm] getName]"] $port_name
  }
}

# one power figure for each run and scope
foreach {name test scope} $::env(POWER_RUNS) {
  set pins_file $out/$name.pins
  set counts [exec /usr/bin/python3 checks/power/activity.py sources $sources_file $activity/$test $scope \
    [join $clock_ports ,] $pins_file]
  lassign $counts flops_matched flops_total by_name by_offset by_position ports_matched ports_total
  set clock_rates [lrange $counts 7 end]

  # ports from the run's own window, then every register and macro output that the RTL names
  read_saif -scope $scope $activity/$test/window.saif
  set file [open $pins_file]
  while {[gets $file line] >= 0} {
    lassign [split $line " "] pin density duty
    set key [string map {\\ {}} $pin]
    if {[dict exists $seed_ports $key]} {
      set pin [dict get $seed_ports $key]
    }
    set sta_pin [sta::find_pin $pin]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
      error "no pin $pin"
    }
    sta::set_power_pin_activity $sta_pin $density $duty
  }
  close $file

  # gated clocks
  # OpenSTA times a clock network at its clock's own rate, whatever activity the clock port carries.
  # A lane's clock is a gated branch of the top's, so for the run its clock gets the period of the
  # average rate that its port had in the window. A stopped clock gets a period of one second.
  set clock_notes {}
  foreach clock $clock_names port $clock_ports period $clock_periods rate $clock_rates {
    set sdc_rate [expr {2.0 / ($period * 1e-12)}]
    set run_period $period
    if {abs($rate - $sdc_rate) > 0.01 * $sdc_rate} {
      set run_period [expr {$rate > 0 ? 2.0 / $rate * 1e12 : 1e12}]
    }
    create_clock -name $clock -period $run_period [get_ports $port]
    lappend clock_notes "$port [format %.1f $run_period]"
  }

  report_activity_annotation > $out/$name.annotation.txt
  report_power > $out/$name.power.txt
  report_power -format json -digits 6 > $out/$name.power.json
  set block_insts {}
  foreach inst $blocks {
    lappend block_insts [sta::find_instance $inst]
  }
  if {$block_insts ne {}} {
    report_power -instances $block_insts -format json > $out/$name.macros.json
  }

  if {$name in $::env(POWER_MAPS)} {
    set scene [sta::cmd_scene]
    set file [open $out/$name.instances.tsv w]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set sta_inst [sta::find_instance [$inst getName]]
      puts $file "[$inst getName] [lindex [sta::instance_power $sta_inst $scene] 3]"
    }
    close $file
  }

  foreach clock $clock_names port $clock_ports period $clock_periods {
    create_clock -name $clock -period $period [get_ports $port]
  }

  write_summary $out/$name.json [list level $level test $test scope $scope parasitics $parasitics \
    flops $flops_total flops_matched $flops_matched flops_by_name $by_name flops_by_offset $by_offset \
    flops_by_position $by_position macro_outputs $ports_total macro_outputs_matched $ports_matched \
    clocks [join $clock_notes ", "]]
}
