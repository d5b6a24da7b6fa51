proc scan_stitch {chains} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

  # scan flops by location
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      utl::error FLW 70 "scan flop [$inst getName] is not placed"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set count [llength $flops]
  if {$count < $chains} {
    utl::error FLW 71 "$count scan flops for $chains chains"
  }

  # The scan pins stand together on the south edge, so a chain whose column
  # lies far from them reached its pins through a long wire: in
  # engine-route-15, chain 0 ended at a slot-table flop about 75 um west of
  # scan_out[0], four repeaters away, and missed the port's budget by
  # 8.2 ps after routing, which the ECO could not repair. Each chain
  # therefore starts at the free flop nearest its scan_in pin and ends at the
  # free flop nearest its scan_out pin; the long runs between the column and
  # these flops are flop to flop, with a whole cycle.
  set ends {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 72 "scan ports of chain $chain are missing"
    }
    set pair {}
    foreach bterm [list $scan_in $scan_out] {
      set box [$bterm getBBox]
      set px [$box xMin]
      set py [$box yMin]
      set best -1
      set best_distance 0
      set index 0
      foreach entry $flops {
        lassign $entry x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lappend pair [lindex $flops $best 2]
      set flops [lreplace $flops $best $best]
    }
    lappend ends $pair
  }
  set count [llength $flops]
  set flops [lsort -integer -index 0 $flops]

  # The other flops are cut into columns of equal count, west to east, and
  # each chain climbs the west half of its column and comes down the east
  # half. Every SDFH inverts from SI to QN, so a chain of N flops inverts N
  # times.
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set column [lrange $flops $first $last]
    set half [expr {[llength $column] / 2}]
    set up [lsort -integer -index 1 [lrange $column 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $column $half end]]
    lassign [lindex $ends $chain] head tail
    set order [concat [list $head] [lmap entry [concat $up $down] {lindex $entry 2}] [list $tail]]

    # scan input buffer, then flop to flop
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $in_net
    }
    set previous [scan_buffer $block $buffer_master "scan_in_buffer_$chain" $in_net $scan_in]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        utl::error FLW 73 "SI of [$inst getName] is already connected"
      }
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $previous
      }
    }

    # the tie that held scan_out low, with any buffers after it, gives way
    set out_net [$scan_out getNet]
    remove_tie_chain $out_net "scan_out\[$chain\]"
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    place_near_pin $buffer $scan_out
    lappend lengths [llength $order]
  }
  utl::info FLW 75 "$count scan flops in $chains chains of [lsort -integer -unique $lengths] flops"
}

# Removes the cells that drive a net from a tie cell, through buffers and
# inverters, as far back as they drive nothing else.
proc remove_tie_chain {net label} {
  set chain {}
  set first ""
  set current $net
  while 1 {
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 74 "$label has no driver to replace"
    }
    if {$first eq ""} {
      set first $driver
    }
    set inst [$driver getInst]
    lappend chain $inst
    if {[string match TIE* [[$inst getMaster] getName]]} {
      break
    }
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}}]
    if {[llength $inputs] != 1} {
      utl::error FLW 76 "$label is driven by [$inst getName], not from a tie cell"
    }
    set current [[lindex $inputs 0] getNet]
  }

  $first disconnect
  foreach inst $chain {
    set loads 0
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set loads [expr {[llength [[$term getNet] getITerms]] + [llength [[$term getNet] getBTerms]] - 1}]
      }
    }
    if {$loads > 0} {
      break
    }
    set nets [lmap term [$inst getITerms] {expr {[$term getNet] ne "NULL" && [$term getSigType] eq "SIGNAL" ? [$term getNet] : [continue]}}]
    odb::dbInst_destroy $inst
    foreach dead $nets {
      if {[llength [$dead getITerms]] == 0 && [llength [$dead getBTerms]] == 0} {
        odb::dbNet_destroy $dead
      }
    }
  }
}

# a port buffer between an input pin and the chain, placed at the pin
proc scan_buffer {block master name pin_net bterm} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $pin_net
  [$buffer findITerm Y] connect $net
  place_near_pin $buffer $bterm
  return $net
}

proc place_near_pin {inst bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
