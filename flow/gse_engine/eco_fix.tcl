# Last repair of the routed engine, on the ECO's routed database
# (5_5_eco_route.odb) and the parasitics that its session extracted after
# writing it (5_4_eco_after.spef). Only the cells named below change; their
# nets are routed again among the kept wires (eco_fix_route.tcl).
#
# Sign-off of engine-route-17's final database read two kinds of miss, both
# left by the ECO (runs/engine-route-17.rst):
# - Setup at SS on input paths from row_req_ready and row_data (-9.76 ps),
#   each through two or three hold buffers, with 50 to 60 ps of hold slack
#   left at FF. Those buffers are swapped here for faster hold cells while
#   the hold slack through them stays above a margin.
# - Slew on 11 pins. Eight are loads of the ECO's slew buffer eco_slew_37615
#   (BUFx6f): it drives eight loads 20 um apart at 59 ps, but its wires, 25 fF,
#   bring the far loads to 193 to 214 ps. One is behind the hold buffer
#   hold37656 (HB4xp67), 35 um from the register that it feeds (176 ps), and
#   one is the port load_ready, 21 fF of wire from a BUFx3 (154 ps).
#   Each such net is repaired from its own geometry: a net with several loads
#   gets a second buffer at the centroid of its far group of loads, a hold
#   cell moves next to its one load, and any other buffer with one load moves
#   halfway between its own driver and the load and is sized up to BUFx6f.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_route.odb 5_route.sdc
source $::env(ENGINE_FLOW)/checks.tcl
set_thread_count $::env(NUM_CORES)

source $::env(ENGINE_FLOW)/eco_reports.tcl
source $::env(ENGINE_FLOW)/clock_slew.tcl
source $::env(ENGINE_FLOW)/eco_clock.tcl
source $::env(ENGINE_FLOW)/eco_slew.tcl
source $::env(ENGINE_FLOW)/eco_wires.tcl

set block [ord::get_db_block]
read_corners $::env(RESULTS_DIR)/5_4_eco_after.spef
report_eco fix_before

# targets in ps: loads over fix_slew are repaired; hold cells are swapped
# until setup reaches fix_setup, with the hold slack through each kept at
# fix_hold or more (flat timing reads hold inside a block a few ps worse)
set fix_slew 140.0
set fix_setup 10.0
set fix_hold 15.0

remove_fillers
set pins [eco_pin_sets $block]
set cells [eco_cells $block]
global_route -start_incremental -allow_congestion

proc fix_center {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc fix_mean {points} {
  set xs 0
  set ys 0
  foreach point $points {
    set xs [expr {$xs + [lindex $point 0]}]
    set ys [expr {$ys + [lindex $point 1]}]
  }
  list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]
}

proc fix_um {point} {
  list [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]
}

# the driving terminal of a net: an output pin of a cell, or an input port
proc fix_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# a buffer or hold cell: one signal input and one output
proc fix_is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc fix_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# --- slew: nets with a load over fix_slew on the extracted wires ---
set design_limit [eco_design_max_transition]
set_max_transition $fix_slew [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set_max_transition $design_limit [current_design]

set slew_nets [dict create]
set unparsed 0
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)} $line -> name limit slew slack]} {
    if {[string match "*VIOLATED*" $line]} {
      incr unparsed
    }
    continue
  }
  set net ""
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [sta_name $name]]
  }
  if {$pin ne ""} {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm isOutputSignal]} {
      # a driver's own pin: its loads are listed too
      continue
    }
    set net [$iterm getNet]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 241 "slew violator $name is neither a pin nor a port"
    }
    set net [$bterm getNet]
  }
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  dict set slew_nets [$net getName] 1
}
if {$unparsed > 0} {
  utl::error FLW 242 "$unparsed violator lines of report_check_types not read"
}
utl::info FLW 243 "[dict size $slew_nets] signal nets with a load over $fix_slew ps"

# moves are made after every insertion and swap, since insert_buffer refuses
# to run on parasitics that odb edits have left stale
set moves {}
set resizes {}
foreach name [dict keys $slew_nets] {
  set net [$block findNet $name]
  set driver [fix_driver $net]
  if {$driver eq ""} {
    utl::warn FLW 244 "$name: no driver, left"
    continue
  }
  set origin [fix_center $driver]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [list $iterm [fix_center $iterm]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list $bterm [fix_center $bterm]]
    }
  }
  set is_buffer [expr {[string match *dbITerm* $driver] && [fix_is_buffer [$driver getInst]]}]

  if {[llength $loads] >= 2} {
    # two groups by location (two-means, seeded with the two loads farthest
    # apart); the group farther from the driver gets a buffer of its own at
    # its centroid, and a buffer that drives the net moves to the centroid
    # of the rest and the new buffer
    set best -1
    foreach a $loads {
      foreach b $loads {
        set d [eco_clock_distance [lindex $a 1] [lindex $b 1]]
        if {$d > $best} {
          set best $d
          set seeds [list [lindex $a 1] [lindex $b 1]]
        }
      }
    }
    for {set round 0} {$round < 10} {incr round} {
      set groups [list {} {}]
      foreach load $loads {
        set point [lindex $load 1]
        set side [expr {[eco_clock_distance $point [lindex $seeds 0]] <= [eco_clock_distance $point [lindex $seeds 1]] ? 0 : 1}]
        lset groups $side [concat [lindex $groups $side] [list $load]]
      }
      set seeds [list [fix_mean [lmap load [lindex $groups 0] {lindex $load 1}]] \
        [fix_mean [lmap load [lindex $groups 1] {lindex $load 1}]]]
    }
    set far [expr {[eco_clock_distance $origin [lindex $seeds 0]] >= [eco_clock_distance $origin [lindex $seeds 1]] ? 0 : 1}]
    set far_loads [lindex $groups $far]
    set near_loads [lindex $groups [expr {1 - $far}]]
    set far_pins {}
    foreach load $far_loads {
      set term [lindex $load 0]
      if {[string match *dbBTerm* $term]} {
        lappend far_pins [get_ports [$term getName]]
      } else {
        lappend far_pins [eco_clock_pin $term]
      }
    }
    set at [fix_um [lindex $seeds $far]]
    set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets [sta_name $name]] -load_pins $far_pins \
      -location $at -buffer_name eco_fix_ -net_name eco_fix_net_]
    utl::info FLW 245 "$name: [llength $far_loads] of [llength $loads] loads get a buffer at $at"
    if {$is_buffer} {
      set points [lmap load $near_loads {lindex $load 1}]
      lappend points [lindex $seeds $far]
      lappend moves [list [$driver getInst] [fix_mean $points]]
    }
  } elseif {$is_buffer} {
    set inst [$driver getInst]
    set load_point [lindex [lindex $loads 0] 1]
    if {[string match HB* [[$inst getMaster] getName]]} {
      # a hold cell drives weakly: its wire moves to its input side
      lappend moves [list $inst $load_point]
    } else {
      set input [fix_input_iterm $inst]
      set source [fix_driver [$input getNet]]
      set from [fix_center $source]
      set half [list [expr {([lindex $from 0] + [lindex $load_point 0]) / 2}] \
        [expr {([lindex $from 1] + [lindex $load_point 1]) / 2}]]
      lappend moves [list $inst $half]
      lappend resizes [list $inst BUFx6f_ASAP7_75t_L]
    }
  } else {
    utl::warn FLW 246 "$name: one load and no buffer driving it, left"
  }
}

# --- setup: hold cells on paths under fix_setup ---
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set candidates {}
foreach size {4 3 2 1} {
  foreach flavor {R L SL} {
    lappend candidates HB${size}xp67_ASAP7_75t_$flavor
  }
}

proc fix_hold_through {inst} {
  set output ""
  foreach pin [get_pins -of_objects [get_cells [get_full_name $inst]]] {
    if {[get_property $pin direction] eq "output"} {
      set output $pin
    }
  }
  set ends [find_timing_paths -through $output -path_delay min -group_path_count 1]
  if {[llength $ends] == 0} {
    return 1e9
  }
  get_property [lindex $ends 0] slack
}

# Path ends go stale once a cell is swapped, so each round first reads the
# endpoints and the hold cells on their paths by name.
set swapped 0
for {set round 0} {$round < 10} {incr round} {
  set work {}
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $fix_setup] {
    set holds {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      if {[string match HB* [get_property [get_lib_cells -of_objects $inst] name]]} {
        lappend holds [get_full_name $inst]
      }
    }
    lappend work [list [get_full_name [get_property $end endpoint]] $holds]
  }
  if {[llength $work] == 0} {
    break
  }
  set progress 0
  foreach item $work {
    lassign $item endpoint_name holds
    set endpoint [get_pins -quiet $endpoint_name]
    if {$endpoint eq ""} {
      set endpoint [get_ports $endpoint_name]
    }
    foreach inst_name $holds {
      set inst [get_cells $inst_name]
      set master [get_property [get_lib_cells -of_objects $inst] name]
      set setup [get_property $endpoint slack_max]
      if {$setup >= $fix_setup} {
        break
      }
      # the slowest candidate that brings setup to the target with hold kept;
      # else the one with the best setup with hold kept
      set choice ""
      set choice_setup $setup
      set choice_hold 0
      set reached 0
      foreach candidate $candidates {
        if {$candidate eq $master} {
          continue
        }
        replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
        set new_setup [get_property $endpoint slack_max]
        set new_hold [fix_hold_through $inst]
        if {$new_hold >= $fix_hold} {
          if {$new_setup >= $fix_setup} {
            if {!$reached || $new_hold > $choice_hold} {
              set choice $candidate
              set choice_setup $new_setup
              set choice_hold $new_hold
              set reached 1
            }
          } elseif {!$reached && $new_setup > $choice_setup} {
            set choice $candidate
            set choice_setup $new_setup
            set choice_hold $new_hold
          }
        }
      }
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      if {$choice ne ""} {
        replace_cell $inst [lindex [get_lib_cells */$choice] 0]
        utl::info FLW 247 "$inst_name: $master to $choice, setup at $endpoint_name\
          [format %.1f $setup] to [format %.1f $choice_setup] ps, hold through it [format %.1f $choice_hold] ps"
        incr swapped
        set progress 1
      }
    }
  }
  if {!$progress} {
    break
  }
}
utl::info FLW 248 "$swapped hold cells swapped for setup"
set_dont_use $::env(DONT_USE_CELLS)

foreach resize $resizes {
  lassign $resize inst master
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
  utl::info FLW 249 "[$inst getName]: sized to $master"
}
foreach move $moves {
  lassign $move inst point
  set master [$inst getMaster]
  # the cell's centre goes to the point, on the nearest row
  set x [expr {[lindex $point 0] - [$master getWidth] / 2}]
  set y [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setLocation $x $y
  utl::info FLW 250 "[$inst getName]: moved to [fix_um $point]"
}

# Only new, resized and moved cells move in legalisation: every other placed
# cell is locked around it, so that its wires stay.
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
utl::info FLW 108 "[llength $locked] unchanged cells locked for legalisation"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_6_fix_congestion.rpt

set spoiled [eco_spoiled_nets $block $pins $cells]
set destroyed 0
foreach name $spoiled {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 101 "wires of $destroyed changed nets removed"
check_kept_wires $block $spoiled 1 20

orfs_write_db $::env(RESULTS_DIR)/5_6_fix_grt.odb
