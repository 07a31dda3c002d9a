include = "signoff/vpe_lane.limits.toml"
design = "designs/vpe_lane.json"

[files]
synth = "build/vpe_lane/1_synth.v"
odb = "build/vpe_lane/9_final.odb"
gds = "build/vpe_lane/9_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/vpe_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpe_lane.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vpe_lane.sdc"]

# lane ports face the top's registers in the south channel
[[timing.port]]
name = ["vec_*", "upd_*", "cfg_*", "bist_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# reset from the last stage of the top's reset pipeline
[[timing.port]]
name = ["rst_core_n"]
modes = ["func", "bist"]
input_ns = [0.0, 0.2]

# busy enables the lane's clock gate next to the top's clock root
[[timing.port]]
name = ["busy"]
modes = ["func", "bist"]
output_ns = [0.0, 0.7]

# scan chains stay wired at speed
[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[power]
workload = "test=workload"
