# Bookkeeping of the ECO on the routed engine (eco.tcl): which nets the
# repair changed, and a check that every other net keeps its wires.
#
# global_route -end_incremental gives new global routes to every net that
# it holds dirty and removes their detailed wires. In engine-route-15's ECO
# the setup repair's trial moves, each undone, left 699 nets dirty while 71
# cells changed, and without -allow_congestion the router also rerouted the
# nets across its overflowed gcells for up to 30 rounds: 694 nets lost their
# wires, 617 of them with unchanged pins (ecodiag runs of this session,
# recorded in runs/engine-eco-route-1.rst).

# the pins of each signal net, sorted, by net name
proc eco_pin_sets {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [eco_net_pins $net]
  }
  return $pins
}

proc eco_net_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  return [lsort $found]
}

# master, location and orientation of each cell, by cell name
proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Names of the signal nets that the repair changed: new nets, nets whose
# pins differ (a swapped pin changes two nets of one cell), and every net of
# a new, removed, resized, moved or turned cell.
proc eco_spoiled_nets {block pins cells} {
  set spoiled [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [eco_net_pins $net]} {
      dict set spoiled $name 1
    }
  }
  set seen [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    if {[dict exists $cells $name]
        && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set spoiled [$net getName] 1
      }
    }
  }
  # a removed cell's nets lost a pin and are in the set already
  dict for {name state} $cells {
    if {![dict exists $seen $name]} {
      incr changed
    }
  }
  utl::info FLW 210 "$changed cells changed, [dict size $spoiled] nets changed"
  return [dict keys $spoiled]
}

# Every signal net of two or more pins that is not named in $allowed must
# still have its wires, and every net that has none must have a global
# route. Either miss stops the session; with stop 0, nets outside $allowed
# that lost their wires are counted and reported instead (the top's ECO,
# whose setup repair buffers inside the incremental window).
# With stop, more than 'tolerate' lost nets is an error (the ECO's incremental
# global routing once stripped about 620 unchanged nets); up to that many are
# routed again with the changed nets, with a warning.
proc check_kept_wires {block allowed {stop 1} {tolerate 0}} {
  set allow [dict create]
  foreach name $allowed {
    dict set allow $name 1
  }
  set unrouted 0
  set lost {}
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      continue
    }
    incr unrouted
    set name [$net getName]
    if {![dict exists $allow $name]} {
      lappend lost $name
    }
    if {[llength [$net getGuides]] == 0} {
      lappend unguided $name
    }
  }
  if {[llength $lost] > 0 && (!$stop || [llength $lost] <= $tolerate)} {
    utl::warn FLW 214 "[llength $lost] nets outside the repair lost their wires and are routed again, among them [lrange $lost 0 9]"
  } elseif {[llength $lost] > 0} {
    utl::error FLW 211 "[llength $lost] nets outside the repair lost their wires, among them [lrange $lost 0 9]"
  }
  if {[llength $unguided] > 0} {
    utl::error FLW 212 "[llength $unguided] nets without wires have no global route, among them [lrange $unguided 0 9]"
  }
  if {[llength $lost] == 0} {
    utl::info FLW 213 "$unrouted nets to route, all changed by the repair and with global routes; every other net keeps its wires"
  }
  return $unrouted
}
