# The flow's constraints: the functional ones and one addition for repair.
source [file join [file dirname [info script]] gse_cluster.sdc]

# AXI4-Lite inputs in shift mode
# In shift mode the csr registers run on core_clk through the divider's select
# gates, and the AXI4-Lite inputs' hold counts from core_clk's mean arrival
# (gse_cluster.shift.sdc). Those registers sit behind the divider's gate, later
# than the mean, and that hold failed by 43.3 ps at FF (top-route-8). This
# minimum delay puts the same hold check in the flow, so that hold repair pads
# these inputs; without a maximum it adds no setup path.
set_input_delay {*}$core_outside -min 0 -add_delay $axil_inputs
