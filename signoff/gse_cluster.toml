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
lib = { slow = "build/flow_engine/results/asap7/gse_engine/base/gse_engine_slow.lib", fast = "build/flow_engine/results/asap7/gse_engine/base/gse_engine_fast.lib" }
