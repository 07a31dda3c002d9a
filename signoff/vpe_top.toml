include = "signoff/vpe_top.limits.toml"
design = "designs/vpe_top.json"
patience = 4

[files]
synth = "build/vpe_top/1_synth.v"
odb = "build/vpe_top/9_final.odb"
gds = "build/vpe_top/9_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/fakeram7_2048x39.sv"]

[[macro]]
name = "vpe_lane"
lef = "build/vpe_lane/vpe_lane.lef"
gds = "build/vpe_lane/9_final.gds"
lib = { slow = "build/vpe_lane/vpe_lane_slow.lib", typical = "build/vpe_lane/vpe_lane_typical.lib", fast = "build/vpe_lane/vpe_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/vpe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpe_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vpe_top.sdc"]

# no chain shifts in these modes, so the scan ports keep only a little time outside the block
[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist"]
input_pct = [0.0, 5.0]
output_pct = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's own chains are added by the flow after synthesis"

# clock-domain crossings: the register port's four-phase handshake, both resets and the core-in-reset
# status bit (architecture, clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.xreq_reg", "u_regport.xcut_reg", "u_regs.xack_reg", "u_regs.xidle_reg", "u_regs.xup_reg"]
reason = "request, core reset mark, acknowledge, idle and core-in-reset levels, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_clkrst.reg_sync_n_reg", "u_clkrst.u_reg_sync.meta_reg"]
reason = "register reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clkrst.core_sync_n_reg", "u_clkrst.u_core_sync.meta_reg"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.xaddr[*]_reg", "u_regport.xwdata[*]_reg", "u_regport.xwrite_reg"]
reason = "address, data and direction are held while the request is high; the core side takes them after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xrdata[*]_reg"]
to = ["reg_rdata[*]_reg"]
reason = "read data is held while the acknowledge is high; the register side takes it after its synchronized acknowledge"

[power]
workload = "test=workload"

# state registers hold only their named codes
[[coverage.exclude]]
module = "vpe_mbist"
text = ["default: begin"]
reason = "state is reset to IDLE and written only with the six named codes of state_t, so codes 6 and 7 never occur"

[[coverage.exclude]]
module = "vpe_regport"
text = ["default: begin"]
reason = "state is reset to IDLE and written only with the three named codes of state_t, so code 3 never occurs"

# bench checks seen to fail
[[fault]]
name = "regport_idle_wait"
patch = "tests/faults/regport_idle_wait.patch"
fails = "bench:run/test=coef"

[[fault]]
name = "update_z_clamp"
patch = "tests/faults/update_z_clamp.patch"
fails = "bench:run/test=reports"

[[fault]]
name = "gate_request_next"
patch = "tests/faults/gate_request_next.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "lane_gate_open"
patch = "tests/faults/lane_gate_open.patch"
fails = "bench:run/test=idle"

[[fault]]
name = "scale_hold_ready"
patch = "tests/faults/scale_hold_ready.patch"
fails = "bench:run/test=backpressure"
