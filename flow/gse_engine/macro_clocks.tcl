# The tree builder would put the macros on a tree of their own, clocked apart
# from the registers that drive them. Their clock pins are therefore taken off
# the clock net before the tree is built and hung afterwards on the clock net
# of the register that drives their first address bit.

# macro pins on a net that also clocks flip-flops
proc macro_clock_pins {} {
  set block [ord::get_db_block]
  set clock_nets {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      dict set clock_nets [[$clock getNet] getName] 1
    }
  }
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc disconnect_macro_clocks {} {
  set block [ord::get_db_block]
  set count 0
  foreach iterm [macro_clock_pins] {
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_parked"
    $iterm disconnect
    $iterm connect [odb::dbNet_create $block $name]
    incr count
  }
  utl::info FLW 80 "$count macro clock pins taken off the clock net"
}

# Each parked pin joins the leaf net of the register tree whose buffer stands
# nearest.
proc join_macro_clocks {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    if {[dict exists $leaves [$net getName]]} {
      continue
    }
    # a gated branch is no place for a macro, so only buffer leaves count
    set location ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [regexp {^(BUF|INV|CKINV|CLK)} [[[$term getInst] getMaster] getName]]} {
        set location [[$term getInst] getLocation]
      }
    }
    if {$location ne ""} {
      dict set leaves [$net getName] [list $net {*}$location]
    }
  }
  if {![dict size $leaves]} {
    utl::error FLW 81 "no clock tree to join the macros to"
  }
  set count 0
  foreach net [$block getNets] {
    if {![string match *_parked [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      set best_distance 0
      dict for {name entry} $leaves {
        lassign $entry leaf leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect $best
      incr count
    }
    odb::dbNet_destroy $net
  }
  utl::info FLW 83 "$count macro clock pins joined to the register tree"
}
