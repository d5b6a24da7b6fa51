# Last repair of the routed top, on the ECO's routed database
# (5_5_eco_route.odb) and its own extraction (eco_fix_extract.tcl): the slow
# clock pins of each clock leaf net (over 55 ps of slew at SS on the
# extracted wires) are grouped by place, each group no wider than 20 um,
# and each group gets a copy of the net's driver at its centroid, fed from
# the driver's input, as repair_clock_slew (flow/gse_engine/clock_slew.tcl)
# does for all slow loads of a net together. Nothing else changes; the
# changed nets are routed among the kept wires (eco_fix_route.tcl).
#
# Sign-off's clocks check on top-route-18 read 103.96 ps at TT, against 60,
# at position_limit[5][1]/CLK, 23 of 7,786 clock pins over: the leaf net
# clknet_4_15__leaf_clock_strip_tap_4_out runs from its BUFx12f at x 505.6 um
# to three position_limit[5] registers at x 546 to 551 um and one counter
# at x 476 um, 25 fF of wire, and its far loads read 107.7 ps at SS.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(CLUSTER_FLOW)/clock_trunk.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_5_eco_route.odb
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# clocks first, as in eco.tcl
read_sdc $::env(CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_6_fix_before.spef
}
set ::clock_tree_built 1
source $::env(CLUSTER_SDC)
source $::env(CLUSTER_FLOW)/flow_exceptions.tcl
set_propagated_clock [all_clocks]

proc report_fix {label} {
  set worst 0
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 55} {
      incr over
    }
  }
  utl::info FLW 220 "$label: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
    clock pin slew up to [format %.1f $worst] ps, $over clock pins over 55 ps"
}
report_fix fix_before

remove_fillers
source $::env(CLUSTER_FLOW)/../gse_engine/eco_wires.tcl
set pins [eco_pin_sets $block]
set cells [eco_cells $block]

global_route -start_incremental
source $::env(CLUSTER_FLOW)/../gse_engine/clock_slew.tcl

# limit: slew in ps over which a clock pin counts; span: the widest group in
# um (Manhattan distance from the group's first pin, pins taken west to east)
proc fix_clock_slew {limit span} {
  set block [ord::get_db_block]
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set sinks [sta::sta_to_db_pin $pin] 1
  }
  set loads [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    dict lappend loads [$net getName] $iterm
  }
  set count 0
  set index 0
  dict for {name iterms} $loads {
    set net [$block findNet $name]
    set driver ""
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {![dict exists $sinks $iterm] && ![clock_slew_dummy_load [$iterm getInst]]} {
        set leaf 0
      }
    }
    if {$driver eq "" || !$leaf} {
      utl::warn FLW 221 "$name: not a leaf net with a driving cell, left"
      continue
    }
    set source [$driver getInst]
    set placed {}
    foreach iterm $iterms {
      lappend placed [list $iterm {*}[center [$iterm getBBox]]]
    }
    set groups {}
    set group {}
    foreach item [lsort -integer -index 1 $placed] {
      if {[llength $group] > 0} {
        lassign [lindex $group 0] first fx fy
        lassign $item iterm x y
        if {[ord::dbu_to_microns [expr {abs($x - $fx) + abs($y - $fy)}]] > $span} {
          lappend groups $group
          set group {}
        }
      }
      lappend group $item
    }
    lappend groups $group
    foreach group $groups {
      set xs [lmap item $group {lindex $item 1}]
      set ys [lmap item $group {lindex $item 2}]
      set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
      set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
      while {[$block findInst eco_clock_$index] ne "NULL" || [$block findNet eco_clock_net_$index] ne "NULL"} {
        incr index
      }
      set copy [odb::dbInst_create $block [$source getMaster] eco_clock_$index]
      $copy setOrient [$source getOrient]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      foreach iterm [$source getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal]} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect $input
        }
      }
      set output [odb::dbNet_create $block eco_clock_net_$index]
      $output setSigType CLOCK
      [$copy findITerm [[$driver getMTerm] getName]] connect $output
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $output
      }
      utl::info FLW 222 "$name: [[$source getMaster] getName] copied beside [llength $group] loads at\
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
      incr count
    }
  }
  utl::info FLW 223 "$count driver copies for clock slew"
}
fix_clock_slew 55 20

# only new cells move in legalisation
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} {
    continue
  }
  lassign [dict get $cells $name] master location orient
  if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set spoiled [eco_spoiled_nets $block $pins $cells]
set destroyed 0
foreach name $spoiled {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 201 "wires of $destroyed changed nets removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_6_fix_congestion.rpt
# up to 20 other nets that lose their wires are routed again with a warning;
# more stop the session (flow/gse_engine/eco_wires.tcl)
check_kept_wires $block $spoiled 1 20
orfs_write_db $::env(RESULTS_DIR)/5_6_fix_grt.odb
