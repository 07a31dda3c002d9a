set mode $::env(SIGNOFF_MODE)
if {$mode ni {func bist shift}} {
  error "vpe_top.sdc: unknown mode $mode"
}

# core clock
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 889
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# register clock
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 10 [get_clocks clk_reg]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The error-buffer SRAM has a typical view only, so its own delays carry 10% on each side.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_2048x39]

# test inputs
# Functional and BIST timing hold scan and test mode off. BIST select comes from a register inside the
# block, so the bist mode differs from func only in the name its reports carry. In scan shift
# test_mode holds the resets released, and scan_en stays free so that shift and capture paths are
# both timed at the shift period.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# slew limit
# The lanes' timing views carry no slew limit on their pins, so the kit's 320 ps is set on the whole
# design. Without it repair left the nets from the ingress into the far lanes unbuffered, with slews
# of about 1.3 ns at the lanes' pins.
set_max_transition 320 [current_design]

# port groups
set stream_ports [get_ports {ds_* us_*}]
set error_ports [get_ports err_*]
set register_ports [get_ports reg_*]
set core_scan_ports {}
set reg_scan_ports {}
foreach port [get_ports {scan_in* scan_out*}] {
  if {[get_name $port] in {scan_in[15] scan_out[15]}} {
    lappend reg_scan_ports $port
  } else {
    lappend core_scan_ports $port
  }
}

proc set_port_budget {outside budget ports} {
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set_input_delay {*}$outside -max $budget $port
      set_input_delay {*}$outside -min 0 $port
    } else {
      set_output_delay {*}$outside -max $budget $port
      set_output_delay {*}$outside -min 0 $port
    }
  }
}

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

if {$mode eq "shift"} {
  # every port in scan shift
  set_port_budget $core_outside 4000 [concat $stream_ports $error_ports $core_scan_ports [get_ports {scan_en test_mode}]]
  set_port_budget $reg_outside 4000 [concat $register_ports $reg_scan_ports]
} else {
  # tone-vector streams
  set_port_budget $core_outside 311 $stream_ports

  # error stream
  set_port_budget $core_outside 445 $error_ports

  # register port
  set_port_budget $reg_outside 4000 $register_ports

  # scan ports
  # No chain shifts while scan_en is held low, and nothing outside drives scan_in or samples
  # scan_out at speed, so the scan ports keep only 5% of the period outside the block in these modes.
  set_port_budget $core_outside [expr {0.05 * $core_period}] $core_scan_ports
  set_port_budget $reg_outside 500 $reg_scan_ports
}

# asynchronous resets
# Both resets are asserted asynchronously and released through two-flop synchronizers, so the
# pins are bounded to one core period and have no hold requirement.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}] 889
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# register handshake crossings
# Every path from the registers of one clock to the other clock is the request, acknowledge, idle or
# core-reset status bit into a two-flop synchronizer, or an address or data word held stable while
# the handshake runs, into a register or a clock gate enable. Each path is bounded to one core period,
# which keeps the bits of a word well inside the synchronizer delay. The bounds start at the
# registers rather than at the clock, so that an input budgeted against one clock keeps its timing
# into the other domain (scan_en into the register domain's scan flops and clock gate in shift).
set core_registers [all_registers -clock clk_core]
set reg_registers [all_registers -clock clk_reg]
set_max_delay -ignore_clock_latency -from $reg_registers -to [get_clocks clk_core] 889
set_max_delay -ignore_clock_latency -from $core_registers -to [get_clocks clk_reg] 889
set_false_path -hold -from $reg_registers -to [get_clocks clk_core]
set_false_path -hold -from $core_registers -to [get_clocks clk_reg]

# lane clock gate requests
# Each lane's clock gate and the falling-edge register of its enable stand at the clock root, about
# one period ahead of the registers that compute the request, which are balanced with the lanes'
# registers. A request launched at a rising edge is therefore taken at the second falling edge after
# it, and the gate acts at the rising edge that follows. The request adds the next cycle's need to the
# present one, and the bench asserts that every cycle in which a lane needs its clock was requested
# in the cycle before, so the gate is open for it whichever falling edge takes the request. The hold
# check stays at the first falling edge.
set_multicycle_path -setup 2 -to [get_pins *.u_gate.u_enable/D]
