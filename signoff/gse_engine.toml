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

# port budgets of the engine, derived from the top's in the plan

[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [-0.020, 0.525]
output_ns = [-0.025, 0.490]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "load_ready"
modes = ["func"]
output_ns = [-0.080, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 0.335]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "result_valid"
modes = ["func"]
output_ns = [-0.040, 0.630]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "result_more"
modes = ["func"]
output_ns = [-0.040, 0.630]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "result_ready"
modes = ["func"]
input_ns = [0.0, 0.415]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [-0.080, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "event_*"
modes = ["func"]
output_ns = [-0.065, 0.325]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [-0.005, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.620]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.015, 0.675]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.015, 4.675]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "SDFH scan flip-flops are swapped in after the floorplan and stitched into eight chains after global placement"

[[retimed]]
registers = ["u_sorter.after_first[42]", "u_sorter.after_first[52]", "u_sorter.after_first[62]", "u_sorter.after_first[72]"]
reason = "the exchanges of sorter layers one and two stay inside each group of four lanes, so bit 2 of the lane field at positions 4 to 7 is always 1 there and synthesis replaces these four registers by a constant"
