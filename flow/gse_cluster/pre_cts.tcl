source $::env(CLUSTER_FLOW)/clock_trunk.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_nets {}

# The platform estimates clock wires at 51 ohm/um. The trunk runs on M6 at
# the minimum width with double spacing, and is padded here on the figures
# that extraction gave the triple-width west branch of top-early-15:
# 4,246 ohm, or M6's own 11.86 ohm/um whatever the width, and 45.6 fF, about
# 0.125 fF/um once its tap pins are taken off. Global routing had estimated
# that branch at a third of the resistance, and its far engine pins came
# 50 ps later after routing, so the strip and both far engines ran 40 ps
# behind the near engines and 75 ps behind csr_clk.
set_wire_rc -clock -resistance 0.0118619 -capacitance 0.125

# sinks of core_clk
set clock_port [$block findBTerm core_clk]
set root_net [$clock_port getNet]
set engines {}
set gates {}
set registers {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "gse_engine"} {
    regexp {u_engine_(\d+)$} [$inst getName] -> index
    lappend engines [list $index $iterm]
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $iterm
  } elseif {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
    lappend registers $iterm
  } else {
    utl::error FLW 156 "[$inst getName]/[[$iterm getMTerm] getName] ([$master getName]) on core_clk is no register, clock gate or engine"
  }
}
set engines [lsort -integer -index 0 $engines]
if {[llength $engines] != 6} {
  utl::error FLW 157 "core_clk reaches [llength $engines] engines, not 6"
}
foreach iterm [$root_net getITerms] {
  $iterm disconnect
}

# trunk geometry
# the trunk runs 6 um below the engines, and each engine's tap buffer stands
# 2 um below its clock pin, under the rows' halo
set engine_x {}
foreach entry $engines {
  lappend engine_x [lindex [pin_location [lindex $entry 1]] 0]
}
set trunk_y [expr {$::env(ENGINE_Y) - 6.0}]
set tap_y [expr {$::env(ENGINE_Y) - 2.0}]
set core [$block getCoreArea]
set box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {[$box xCenter] / double($dbu)}]
set port_y [expr {[$core yMin] / double($dbu)}]

# The clock divider stands beside the pin, and its gate's tap hangs on the
# root. Its cells (the phase flip-flop and the gate) are found by the
# gate's hierarchy; they are legalized with the tree, and the
# flip-flop joins the strip's registers of its new column.
set divider_gates {}
foreach iterm $gates {
  set name [[$iterm getInst] getName]
  if {[regexp {^(.*)\.u_csr_clock_gate\.} $name -> divider]} {
    lappend divider_gates $iterm
  }
}
if {[llength $divider_gates] != 1} {
  utl::error FLW 170 "expected one clock gate in the clock divider, found [llength $divider_gates]"
}
set offset 3.0
foreach inst [$block getInsts] {
  if {[string match $divider.* [$inst getName]]} {
    $inst setLocation [expr {round(($port_x + $offset) * $dbu)}] [$core yMin]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + 3.0}]
  }
}

# The pin lies at the middle of the south edge, between engines 2 and 3.
# The root at the pin drives the climb to the trunk line, where a west and
# an east driver each run one unrepeated branch to the far engine's x, and
# every engine tap of that side hangs on it. Extracted, the 292 um branch
# takes about 95 ps at the slow corner (top-early-15), and the optimum
# distance between repeaters, sqrt(2 x 30 ps / (11.86 ohm/um x 0.240 fF/um))
# for a BUFx24's own 30 ps, is about 145 um, so a repeater at the middle of
# each branch would save about 15 ps; it is not placed. The repeated trunk of
# top-clock-14 (a
# BUFx24 every 87.5 to 117 um, with a stem driver and a tap right behind the
# last repeater of each branch and stem) put seven buffers between the pin
# and an engine.
set cell $::clock_trunk_cell
set root [clock_buffer clock_root $cell $port_x $port_y $root_net]
set branches {}
foreach side {west east} {
  dict set branches $side [clock_buffer clock_${side}_0 $cell $port_x $trunk_y $root]
}

# engine taps
set ::clock_engines {}
set ::clock_engine_taps {}
set column_nets {}
foreach entry $engines x $engine_x {
  lassign $entry index iterm
  set branch [dict get $branches [expr {$index < 3 ? "west" : "east"}]]
  lappend column_nets $branch
  set tap [clock_buffer clock_engine_tap_$index $::trunk_cell $x $tap_y $branch]
  $iterm connect $tap
  lappend ::clock_engines u_engine_$index
  lappend ::clock_engine_taps clock_engine_tap_$index
}

# Registers by the engine column they lie in, in the strip or in the north
# band. The north band, above the engines, holds the row request slices
# (gse_request_slice) beside the row pins. Hung on the strip's taps, they
# came 350 ps early, on a buffer split off below them with 1.3 ns of slew on
# its 270 um input wire (top-route-9, first attempt).
set north_limit [expr {$::env(ENGINE_Y) + 10.0}]
set columns {}
set north_columns {}
foreach iterm $registers {
  if {[lindex [pin_location $iterm] 1] > $north_limit} {
    dict lappend north_columns [nearest_column $iterm $engine_x] $iterm
  } else {
    dict lappend columns [nearest_column $iterm $engine_x] $iterm
  }
}

# Each column's registers hang on a tap buffer at their centre, and the tree
# builder fills in below it. Each clock gate has a tap of its own, so that
# its gated registers can be balanced apart from the free ones.
# the strip of each column is fed by a buffer of its own on the branch at
# the engine's x, which keeps the strip's wires off the engine tap's path
set feeds {}
foreach index {0 1 2 3 4 5} net $column_nets x $engine_x {
  lappend feeds [clock_buffer clock_feed_$index $::trunk_cell $x $trunk_y $net]
}

set ::clock_groups {}
set tree_nets {}
dict for {index iterms} $columns {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  set tap [clock_buffer clock_strip_tap_$index $::trunk_cell [expr {$sum_x / $count}] [expr {$sum_y / $count}] [lindex $feeds $index]]
  foreach iterm $iterms {
    $iterm connect $tap
  }
  lappend tree_nets clock_strip_tap_${index}_out
  dict set ::clock_groups clock_strip_tap_$index \
    [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# The north band's registers of each column hang on a tap at their centre
# in the band. The channels between the engines hold no rows, so the clock
# climbs to the band in one unbuffered wire up the channel beside the
# column's engine (about 270 um), from a driver in the strip on the branch
# to a receiver in the band, on the trunk's spacing rule.
set channels {}
set engine_insts [lmap entry $engines {[lindex $entry 1] getInst}]
foreach left [lrange $engine_insts 0 end-1] right [lrange $engine_insts 1 end] {
  lappend channels [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2.0 / $dbu}]
}
set north_y [expr {([$core yMax] / double($dbu)) - 1.35}]
dict for {index iterms} $north_columns {
  set channel_x [lindex $channels [expr {min($index, [llength $channels] - 1)}]]
  set drop [clock_buffer clock_north_drop_$index $::trunk_cell $channel_x $trunk_y [lindex $column_nets $index]]
  set rise [clock_buffer clock_north_rise_$index $::trunk_cell $channel_x $north_y $drop]
  set sum_x 0.0
  foreach iterm $iterms {
    set sum_x [expr {$sum_x + [lindex [pin_location $iterm] 0]}]
  }
  set count [llength $iterms]
  set tap [clock_buffer clock_north_tap_$index $::trunk_cell [expr {$sum_x / $count}] $north_y $rise]
  foreach iterm $iterms {
    $iterm connect $tap
  }
  lappend tree_nets clock_north_tap_${index}_out
  dict set ::clock_groups clock_north_tap_$index \
    [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# The clock gates become SLVT ICGx4, whose delay falls from the slow to the
# fast corner about as the pads' does; the RVT ICGx1 of the wrapper falls
# to 40%.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]

set gate_index 0
foreach iterm $gates {
  set inst [$iterm getInst]
  $inst swapMaster $gate_master
  lassign [pin_location $iterm] x y
  set tap_name clock_gate_tap_$gate_index
  if {$iterm in $divider_gates} {
    set feed $root
  } else {
    set feed [lindex $feeds [nearest_column $iterm $engine_x]]
  }
  set tap [clock_buffer $tap_name $::gate_tap_cell $x $y $feed]
  $iterm connect $tap
  set gated [[$inst findITerm GCLK] getNet]
  set pins {}
  foreach load [$gated getITerms] {
    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
      lappend pins [string cat [[$load getInst] getName] / [[$load getMTerm] getName]]
    }
  }
  if {[llength $pins]} {
    # plain names, since the tree builder takes net names as patterns
    $gated rename clock_gated_$gate_index
    lappend tree_nets clock_gated_$gate_index
    dict set ::clock_groups $tap_name $pins
  }
  incr gate_index
}
utl::info FLW 158 "trunk of [llength $::trunk_nets] buffers to [llength $engines] engine taps,\
 [dict size $columns] strip taps, [dict size $north_columns] north band taps and [llength $gates] clock gate taps"

# Double spacing at the minimum width on every trunk layer. A wider wire
# gains nothing at extraction (above), and the router left Rect Only errors
# on M4 wherever a wide wire met a pin.
create_ndr -name clock_trunk -width {M4 0.024 M5 0.024 M6 0.032 M7 0.032} -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
foreach net $::trunk_nets {
  if {[regexp {^clock_(root|west|east|north_drop)} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# The engine taps are balanced here, ahead of the subtrees, and everything
# once more after them. Only the subtrees of the strip are left to the tree
# builder; without the list it would buffer the trunk again.
set_propagated_clock [all_clocks]
# stops here on a view without a built tree
set zero {}
foreach corner $::env(CORNERS) {
  engine_clock_latency $corner
  dict set zero $corner 0.0
}
estimate_parasitics -placement

# arrivals along the trunk to engine 0
foreach name {clock_root clock_west_0 clock_engine_tap_0} {
  utl::info FLW 164 [format "%s at %.1f ps" $name [arrival $name/Y]]
}
set items {}
foreach engine $::clock_engines tap $::clock_engine_taps {
  lappend items [list $tap [list $engine/core_clk] $zero]
}
pad_clock $items
foreach engine $::clock_engines {
  utl::info FLW 159 [format "%s clock pin at %.1f ps before the strip subtrees" $engine [arrival $engine/core_clk]]
}

# the subtrees' nets have the minimum width
set_wire_rc -clock -layer M6
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -apply_ndr none \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}]
