yosys -import

set design $::env(DESIGN)
set out $::env(OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# liberty views at the slow corner
# RVT holds the flops and tie cells, and ABC maps the logic to RVT and LVT. SLVT is left to timing
# repair after the clock tree, which keeps it under 35% of the cells.
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set logic_libs {}
foreach vt {RVT LVT} {
  foreach group {AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120} {
    lappend logic_libs $lib_dir/asap7sc7p5t_[subst $group].lib.gz
  }
}

foreach lib [concat $seq_lib $logic_libs] {
  read_liberty -lib $lib
}

# Macros inside hardened blocks are read as well, since the block's RTL is parsed even though the
# block stays a black box.
foreach macro [concat $::env(MACROS) $::env(BLOCK_MACROS)] {
  read_liberty -lib $lib_dir/$macro.lib
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# elaboration
set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach module $::env(BLOCKS) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $design

# A hardened block takes no parameters, but the front end copies its local parameters onto each
# instance, and the back end's netlist reader rejects them.
foreach module $::env(BLOCKS) {
  foreach {- name} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:$module]] {
    setparam -unset $name t:$module
  }
}

# coarse synthesis
# Modules above SYNTH_KEEP_COST gates keep their boundary, so that ABC maps each datapath on its own and
# the cell report follows the RTL. Smaller ones are dissolved into their parent.
synth -top $design -run :fine
setattr -mod -set gate_cost_equivalent 1 =A:blackbox
keep_hierarchy -min_cost $::env(SYNTH_KEEP_COST)
synth -top $design -flatten -run coarse:fine
synth -top $design -run fine:check -noabc

# carry-save adders
# Full adders in the carry-save trees map to FAx1 and HAxp5, at about half the area of the same
# adder in XOR and majority gates. Other adders stay in gates, where a FAx1 chain would be slow.
foreach pattern $::env(SYNTH_ADDER_MODULES) {
  extract_fa $pattern
  techmap -map $::env(PLATFORM_DIR)/yoSys/cells_adders_R.v $pattern
}
techmap
opt -fast -purge

# register names
# Flops are named after the register they hold, which keeps equivalence points and scan chains readable.
opt_clean -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# flops whose synchronous reset overrides their enable
# The clock gate pass takes only flops whose enable also holds their reset. Where SYNTH_GATE_RESET_FLOPS
# is 1, such a flop is enabled by its enable or its reset, with the reset kept under the new enable, so
# that it can stand behind a gate too. The same enables are then merged into one net each.
if {[info exists ::env(SYNTH_GATE_RESET_FLOPS)] && $::env(SYNTH_GATE_RESET_FLOPS)} {
  dfflegalize -cell {$_SDFFCE_????_} 01 {t:$_SDFFE_*}
  opt_merge
  opt_clean
}

# clock gates
# Each group of flops that share an enable gets one gate. SE is tied low here and driven from scan_en
# once the scan cells are in.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SYNTH_GATE_MIN_FLOPS)

# flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# logic mapping for delay
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.9"
close $file

set lib_args {}
foreach lib $logic_libs {
  lappend lib_args -liberty $lib
}
# The map is driven by delay, with area recovery. ABC's default script retimes, which would rename
# the flops.
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraints

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# reports
set stat_args {}
foreach lib [concat $seq_lib $logic_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
