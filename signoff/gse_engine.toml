include = "signoff/gse_engine.limits.toml"
design = "designs/gse_engine.json"

[files]
synth = "build/flow_engine/results/asap7/gse_engine/base/1_2_yosys.v"
odb = "build/flow_engine/results/asap7/gse_engine/base/6_final.odb"
gds = "build/flow_engine/results/asap7/gse_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gse_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gse_engine.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
