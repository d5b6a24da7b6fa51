include = "signoff/gse_cluster.limits.toml"
design = "designs/gse_cluster.json"

[files]
synth = "build/flow_top/results/asap7/gse_cluster/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/gse_cluster/base/6_final.odb"
gds = "build/flow_top/results/asap7/gse_cluster/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gse_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gse_cluster.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "gse_engine"
lef = "build/flow_engine/results/asap7/gse_engine/base/gse_engine.lef"
gds = "build/flow_engine/results/asap7/gse_engine/base/6_final.gds"
lib = { slow = "build/flow_engine/results/asap7/gse_engine/base/gse_engine_slow.lib", typical = "build/flow_engine/results/asap7/gse_engine/base/gse_engine_typical.lib", fast = "build/flow_engine/results/asap7/gse_engine/base/gse_engine_fast.lib" }

# budgets that the specification leaves to the project

[[timing.port]]
name = "csr_phase"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, through the top's flip-flops and then the engines' chains"
