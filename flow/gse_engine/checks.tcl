proc check_constraints_match {sdc_file} {
  global constraint_misses
  set constraint_misses {}
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::constraint_misses $message
    }
    ::sta::sta_warn_unchecked $id $message
  }
  set failed [catch {read_sdc $sdc_file} error]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_unchecked ::sta::sta_warn
  if {$failed} {
    utl::error FLW 40 "reading $sdc_file failed: $error"
  }
  if {[llength $constraint_misses]} {
    utl::error FLW 41 "[llength $constraint_misses] constraints in $sdc_file match nothing: [join $constraint_misses {; }]"
  }
  utl::info FLW 42 "every object named in $sdc_file exists"
}

# Clock pins show up in the unconstrained group as the clock port's data
# paths, so only data pins and outputs count.
proc check_unconstrained_endpoints {} {
  sta::redirect_string_begin
  report_checks -unconstrained -path_group unconstrained -group_path_count 1000000 -format end
  set report [sta::redirect_string_end]
  set missing {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+) \((\S+)\)\s+INF} $line -> name kind]} {
      continue
    }
    if {$kind eq "output" || $kind eq "input"} {
      lappend missing $name
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && ![get_property $pin is_register_clock] && ![get_property $pin is_clock]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    utl::error FLW 43 "[llength $missing] unconstrained endpoints, first [lrange $missing 0 9]"
  }
  utl::info FLW 44 "no unconstrained endpoint"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
      utl::error FLW 45 "macro $name is [$inst getOrient], only R0 and MY keep its M4 pins and supply stripes usable"
    }
    if {![$inst isFixed]} {
      utl::error FLW 46 "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 47 "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 48 "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
  utl::info FLW 49 "[expr {[llength $boxes] / 2}] macros legal"
}

# Before detailed placement only fixed instances (macros, taps) can reach the
# grid, so the grid check is then limited to them.
proc check_supplies {{stage floorplan}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 50 "[llength $open] supply pins unconnected, first [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    set options [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
    if {[catch {check_power_grid -net $net {*}$options} error]} {
      utl::error FLW 51 "supply net $net fails the grid check: $error"
    }
  }
  utl::info FLW 52 "every supply pin connected, VDD and VSS grids pass"
}
