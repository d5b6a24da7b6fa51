source $::env(ENGINE_FLOW)/macro_clocks.tcl
source $::env(ENGINE_FLOW)/clone_gates.tcl

disconnect_macro_clocks

# Each clock gate reached registers all over the engine (the stage 2 gate 1,006
# loads over 79 x 231 um), and the tree builder balanced the ungated tree
# against those deep branches with about 200 ps of delay buffers. The gates
# are split into local copies that drive their registers directly, and only
# the clock port's net gets a tree (CTS_ARGS -clk_nets).
clone_clock_gates 24 30

# ICGx4 in SLVT drives its 24 loads within 30 um under 55 ps of slew
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
detailed_placement

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and M5, about 19 ohm/um, so the builder sizes for that.
set_wire_rc -clock -layer M5
