# Skew repair of the routed top, on the last repair's database
# (5_6_fix_route.odb): every buffer of csr_clk's tree, from the divider's
# clock gate down to the registers, goes from SLVT to LVT, a master of the
# same footprint and pin shapes, so that no wire changes. csr_clk's
# registers are then clocked later, and the earliest of them no longer sets
# the skew across core_clk and csr_clk.
#
# make targets on top-route-18 read that skew as 100.4 ps against 100: from
# u_csr.axil_rdata[20] at 401.1 ps (csr_clk, 69 registers from 401.1 to
# 402.8 ps) to u_engine_0/id_lookup_slot[3] at 501.5 ps (core_clk, whose
# earliest register is at 416.2 ps). The same swap in a flat sta session of
# the final pair (root BUFx12f and eight leaf BUFx8) moved csr_clk's
# registers to 410.4 to 412.1 ps at SS; setup from csr_clk to core_clk went
# from +62.3 to +52.4 ps at SS, and hold at FF from csr_clk to core_clk from
# +11.0 to +13.6 ps, from core_clk to csr_clk from +72.4 to +69.2 ps, and
# inside csr_clk from +12.7 to +12.3 ps. RVT would give more delay, but the
# top keeps RVT out (DONT_USE_CELLS).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(RESULTS_DIR)/5_6_fix_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# the divider's clock gate, on whose output csr_clk is declared
set gates {}
foreach inst [$block getInsts] {
  if {[string match *u_csr_clock_gate* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  utl::error FLW 251 "expected one clock gate of the divider, found [llength $gates]"
}

# the buffers below it, down to the first non-buffer load
proc tree_buffers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      if {[string match BUF* [[$cell getMaster] getName]]} {
        lappend found $cell
        lappend found {*}[tree_buffers $cell]
      }
    }
  }
  return $found
}
set buffers [tree_buffers [lindex $gates 0]]
if {[llength $buffers] == 0} {
  utl::error FLW 252 "no buffer below [[lindex $gates 0] getName]"
}

# pin shapes of a master, for the footprint comparison
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set swapped 0
foreach inst $buffers {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} target]} {
    utl::info FLW 253 "[$inst getName]: $name is not SLVT, left"
    continue
  }
  set new [$db findMaster $target]
  if {$new eq "NULL"} {
    utl::error FLW 254 "[$inst getName]: no master $target"
  }
  if {[$new getWidth] != [$master getWidth] || [$new getHeight] != [$master getHeight]
      || [pin_shapes $new] ne [pin_shapes $master]} {
    utl::error FLW 255 "[$inst getName]: $target differs from $name in size or pin shapes"
  }
  $inst swapMaster $new
  incr swapped
  utl::info FLW 256 "[$inst getName]: $name to $target"
}
utl::info FLW 257 "$swapped of [llength $buffers] buffers of csr_clk's tree swapped to LVT"
orfs_write_db $::env(RESULTS_DIR)/5_7_skew.odb
