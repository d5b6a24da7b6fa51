source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(ENGINE_FLOW)/checks.tcl
set_thread_count $::env(NUM_CORES)

source $::env(ENGINE_FLOW)/eco_reports.tcl

# Clock pins whose slew is over the limit after extraction. Sign-off allows
# 60 ps at a register's or macro's clock pin at the typical corner, about as
# much as at the slow one, so those get 57 ps here.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins [get_pins [sta_name $name]]
    }
  }
  foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
    set slew [get_property $pin slew_max]
    if {$slew > 57 && $slew <= 150} {
      lappend pins $pin
    }
  }
  return $pins
}

proc sta_name {name} {
  string map {[ {\[} ] {\]}} $name
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A slow clock net gets a copy of its driver beside its slow loads, fed from
# the driver's inputs, so that they keep their place in the tree. A port
# gets a buffer halfway to them.
proc repair_clock_slew {} {
  set block [ord::get_db_block]
  set loads [dict create]
  foreach pin [slew_violators] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    dict lappend loads [$net getName] [list $pin $iterm]
  }
  set count 0
  dict for {name pins} $loads {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set xs {}
    set ys {}
    foreach pair $pins {
      lassign [center [[lindex $pair 1] getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    if {$driver eq ""} {
      lassign [center [[lindex [$net getBTerms] 0] getBBox]] px py
      set mx [ord::dbu_to_microns [expr {($x + $px) / 2}]]
      set my [ord::dbu_to_microns [expr {($y + $py) / 2}]]
      set first [lindex [$net getITerms] 0]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets $name] \
        -location [list $mx $my] -buffer_name eco_port_$count -net_name eco_port_$count
      [$first getNet] setSigType CLOCK
      utl::info FLW 103 "$name: buffer halfway from the port"
    } else {
      set source [$driver getInst]
      set copy [odb::dbInst_create $block [$source getMaster] eco_clock_$count]
      foreach iterm [$source getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal]} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect $input
        }
      }
      set output [odb::dbNet_create $block eco_clock_$count]
      $output setSigType CLOCK
      [$copy findITerm [[$driver getMTerm] getName]] connect $output
      foreach pair $pins {
        set iterm [lindex $pair 1]
        $iterm disconnect
        $iterm connect $output
      }
      $copy setOrient [$source getOrient]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      utl::info FLW 105 "$name: [[$source getMaster] getName] copied beside [llength $pins] loads"
    }
    incr count
  }
  utl::info FLW 106 "$count clock nets repaired for slew"
}

set block [ord::get_db_block]
extract_corners $::env(RESULTS_DIR)/5_4_eco_before.spef
report_eco before

# cells as placed and their nets, to find the wires that the repair spoils
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

global_route -start_incremental
repair_clock_slew
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# every net of a new, removed, resized or moved cell is routed again
set spoiled [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
      dict unset before $name
      continue
    }
    dict unset before $name
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set spoiled [$net getName] 1
    }
  }
}
dict for {name state} $before {
  incr changed
  foreach net [lindex $state 3] {
    dict set spoiled $net 1
  }
}
set destroyed 0
foreach name [dict keys $spoiled] {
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
utl::info FLW 101 "$changed cells changed, wires of $destroyed nets removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
