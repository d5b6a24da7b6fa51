# The tree builder would put the macros on a tree of their own, clocked apart
# from the registers that drive them. Their clock pins are therefore taken off
# the clock net before the tree is built and hung afterwards on a leaf net of
# the ungated register tree next to their pins.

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

# True when the net's clock comes from the clock port through buffers and
# inverters only, with no clock gate on the way.
proc ungated_clock_net {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|CLK)} [[$driver getMaster] getName]]} {
      return 0
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
}

# Each parked pin gets a copy of the leaf buffer of the ungated register tree
# that stands nearest, fed from that buffer's input and placed beside the pin,
# so that the macro sits at the leaves' level of the tree. A gated leaf would
# gate the macro's clock with it. Hung on the leaf net itself, a filter bank's
# read clock had 190 ps of slew at the typical corner, against 60 ps allowed
# (engine-route-8).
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
    set location ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [regexp {^(BUF|INV|CKINV|CLK)} [[[$term getInst] getMaster] getName]]} {
        set location [[$term getInst] getLocation]
        set driver $term
      }
    }
    if {$location ne "" && [ungated_clock_net $net]} {
      dict set leaves [$net getName] [list $driver {*}$location]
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
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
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
      set source [$best getInst]
      set copy [odb::dbInst_create $block [$source getMaster] macro_clkbuf_$count]
      $copy setOrient R0
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      foreach term [$source getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
        }
      }
      set output [odb::dbNet_create $block macro_clk_$count]
      $output setSigType CLOCK
      [$copy findITerm [[$best getMTerm] getName]] connect $output
      $iterm disconnect
      $iterm connect $output
      incr count
    }
    odb::dbNet_destroy $net
  }
  utl::info FLW 83 "$count macro clock pins joined to the register tree, each by a copy of its nearest leaf buffer"
}
