# Exceptions of the flow alone, read after the constraints once the tree is
# built. Sign-off reads only the constraints and times one corner at a time.

# scan_enable settles between shift and capture, and sign-off holds it
# constant, so its setup to the engines and the scan flops is not repaired
set_false_path -setup -from [get_ports scan_enable]

# With both corners loaded, OpenSTA gives csr_clk the latest latency of the
# two corners up to its clock gate for late arrivals and the earliest for
# early ones, so paths between core_clk and csr_clk come out hundreds of ps
# off. They are cut only in sessions with several corners and repaired in
# sessions of one corner each (corner_repair.tcl).
if {[llength $::env(CORNERS)] > 1} {
  set_false_path -from [get_clocks core_clk] -to [get_clocks csr_clk]
  set_false_path -from [get_clocks csr_clk] -to [get_clocks core_clk]
}
