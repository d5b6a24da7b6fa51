# trunk cells and repeater spacing
set ::trunk_cell BUFx16f_ASAP7_75t_SL
set ::gate_tap_cell BUFx4f_ASAP7_75t_SL
# Pads are SLVT, whose delay falls least from the slow to the fast corner,
# since the engine's own tree, wire for the most part, falls less than any
# cell. The steps are a pad's delay at each corner.
set ::pad_cell BUFx12f_ASAP7_75t_SL
set ::pad_step {slow 14.0 fast 9.2}
set ::trunk_step 120.0
if {![info exists ::clock_pads]} {
  set ::clock_pads 0
}

# A buffer of master at x y (um) driven by input, driving a new net of its
# name with _out added. A net named as an instance breaks the SPEF, whose
# node name:index then reads as a pin of that instance.
proc clock_buffer {name master_name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 150 "clock buffer master $master_name is not loaded"
  }
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x * $dbu)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y * $dbu)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::trunk_nets $output
  return $output
}

# Repeats net along the waypoints (um), with one buffer every trunk_step or
# less and the last at the end, and returns the net that the last one drives.
proc clock_wire {name net points} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  if {$length < 1.0} {
    return $net
  }
  set count [expr {int(ceil($length / $::trunk_step))}]
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      lassign $from x0 y0
      lassign $to x1 y1
      set part [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance <= $part + 1e-6} {
        set fraction [expr {$part > 0 ? $distance / $part : 0.0}]
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        break
      }
      set distance [expr {$distance - $part}]
    }
    set net [clock_buffer ${name}_$index $::trunk_cell $x $y $net]
  }
  return $net
}

proc pin_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# timer pin by its database name
proc sta_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 162 "no pin $name"
  }
  return $pin
}

# the engine column whose clock pin lies nearest in x
proc nearest_column {iterm engine_x} {
  set x [lindex [pin_location $iterm] 0]
  set best 0
  foreach index {0 1 2 3 4 5} {
    if {abs([lindex $engine_x $index] - $x) < abs([lindex $engine_x $best] - $x)} {
      set best $index
    }
  }
  return $best
}

proc arrival {pin_name} {
  return [get_property [sta_pin $pin_name] arrival_max_rise]
}

# late arrival of the rising clock at one corner (a path tag's second word
# names its corner); the property brings the arrivals up to date first
proc corner_arrival {pin_name corner} {
  arrival $pin_name
  set vertex [lindex [[sta_pin $pin_name] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  if {$latest eq ""} {
    utl::error FLW 165 "no clock arrival at $pin_name at the $corner corner"
  }
  return $latest
}

proc mean_arrival {pin_names corner} {
  set sum 0.0
  foreach name $pin_names {
    set sum [expr {$sum + [corner_arrival $name $corner]}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

# Adds pad buffers ahead of tap buffers until every item's mean arrival at
# its measured pins, plus its offset, reaches at every corner the latest
# of them as they stood before padding. Items are {tap measured offsets},
# the offsets by corner. The pads stand at their tap. A count rounds up only
# from three quarters of a pad, and the targets stay fixed, so that the
# latest arrival does not creep. Pads do not scale across corners as the
# engine's tree does, so one corner binds and the other ends later.
proc pad_clock {items} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set targets {}
  for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set times {}
    foreach item $items {
      lassign $item tap measured offsets
      set time {}
      dict for {corner offset} $offsets {
        set value [expr {[mean_arrival $measured $corner] + $offset}]
        dict set time $corner $value
        if {$round == 0 && (![dict exists $targets $corner] || $value > [dict get $targets $corner])} {
          dict set targets $corner $value
        }
      }
      lappend times $time
    }
    set inserted 0
    foreach item $items time $times {
      set deficit 0.0
      dict for {corner value} $time {
        set deficit [expr {max($deficit, ([dict get $targets $corner] - $value) / [dict get $::pad_step $corner])}]
      }
      set count [expr {int(floor($deficit + 0.25))}]
      if {$count <= 0} {
        continue
      }
      set tap [lindex $item 0]
      set inst [$block findInst $tap]
      set input [$inst findITerm A]
      lassign [$inst getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set net [$input getNet]
        $input disconnect
        $input connect [clock_buffer ${tap}_pad_[incr ::clock_pads] $::pad_cell \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $net]
      }
      incr inserted $count
    }
    set text [join [lmap {corner value} $targets {format "%s %.1f ps" $corner $value}] ", "]
    utl::info FLW 163 "round $round: targets $text, $inserted pads"
    if {!$inserted} {
      break
    }
    incr added $inserted
  }
  return $added
}

# min and max clock tree path of an engine view
proc engine_clock_paths {view} {
  set stream [open $view]
  set text [read $stream]
  close $stream
  set paths {}
  foreach side {min max} {
    set pattern [string cat {pin\("core_clk"\).*?timing_type : } $side \
      {_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 151 "no ${side}_clock_tree_path on core_clk in $view; set ENGINE_CLOCK_LATENCY"
    }
    lappend paths $value
  }
  return $paths
}

proc engine_view {corner} {
  return $::env([dict get {slow ENGINE_LIB fast ENGINE_FAST_LIB} $corner])
}

# The timer places the engine's registers the view's clock tree path behind
# its clock pin, the min path for capture and the max for launch, so the
# strip is balanced to the middle of the two. ENGINE_CLOCK_LATENCY may give
# the figures instead, one for each corner of CORNERS. A view written
# before the engine's tree was built gives the unbuffered clock net, 2.3 to
# 6.6 ns at the slow corner, and a built tree about 0.3 to 0.5 ns, so a
# path over one period is no tree.
proc engine_clock_latency {corner} {
  if {[info exists ::env(ENGINE_CLOCK_LATENCY)] && $::env(ENGINE_CLOCK_LATENCY) ne ""} {
    if {[llength $::env(ENGINE_CLOCK_LATENCY)] != [llength $::env(CORNERS)]} {
      utl::error FLW 166 "ENGINE_CLOCK_LATENCY needs one figure for each of the corners $::env(CORNERS)"
    }
    return [lindex $::env(ENGINE_CLOCK_LATENCY) [lsearch -exact $::env(CORNERS) $corner]]
  }
  lassign [engine_clock_paths [engine_view $corner]] min_path max_path
  set period [get_property [get_clocks core_clk] period]
  if {$max_path > $period} {
    utl::error FLW 152 [format "the engine view gives %.1f ps of clock tree path, over the %.1f ps period, which is no built tree; set ENGINE_CLOCK_LATENCY" \
      $max_path $period]
  }
  return [expr {($min_path + $max_path) / 2.0}]
}

# Pads every engine tap and strip group to one register arrival at each
# corner: the latest of the engine registers and the strip groups as they
# stand.
proc balance_clock {} {
  set latencies {}
  set zero {}
  foreach corner $::env(CORNERS) {
    dict set latencies $corner [engine_clock_latency $corner]
    dict set zero $corner 0.0
  }
  set items {}
  foreach engine $::clock_engines tap $::clock_engine_taps {
    lappend items [list $tap [list $engine/core_clk] $latencies]
  }
  dict for {tap pins} $::clock_groups {
    lappend items [list $tap $pins $zero]
  }
  set added [pad_clock $items]
  set text [join [lmap {corner value} $latencies {format "%s %.1f ps" $corner $value}] ", "]
  utl::info FLW 153 "clock balanced with $added pad buffers (engine latency $text)"
  report_clock_balance
}

proc report_clock_balance {} {
  foreach corner $::env(CORNERS) {
    foreach engine $::clock_engines {
      utl::info FLW 154 [format "%s: %s clock pin at %.1f ps" $corner $engine [corner_arrival $engine/core_clk $corner]]
    }
    dict for {tap pins} $::clock_groups {
      set times [lmap pin $pins {corner_arrival $pin $corner}]
      utl::info FLW 155 [format "%s: %s: %d registers, mean %.1f ps, %.1f to %.1f ps" $corner $tap [llength $pins] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
}

# Arrival of core_clk at each engine's clock pin and at the top's own
# registers at each corner, with the engines' registers the view's latency
# behind their pins.
proc report_clock_arrivals {} {
  set registers {}
  foreach pin [all_registers -clock_pins] {
    if {![string match u_engine_* [get_full_name $pin]]} {
      lappend registers [get_full_name $pin]
    }
  }
  foreach corner $::env(CORNERS) {
    set engine_latency [engine_clock_latency $corner]
    lassign [engine_clock_paths [engine_view $corner]] min_path max_path
    set engines {}
    foreach pin [get_pins u_engine_*/core_clk] {
      set time [corner_arrival [get_full_name $pin] $corner]
      lappend engines $time
      utl::info FLW 160 [format "%s: %s at %.1f ps, its registers at %.1f ps (%.1f to %.1f ps by the view)" \
        $corner [get_full_name $pin] $time [expr {$time + $engine_latency}] [expr {$time + $min_path}] [expr {$time + $max_path}]]
    }
    set times [lmap name $registers {corner_arrival $name $corner}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    utl::info FLW 161 [format "%s: engine clock pins %.1f to %.1f ps; %d top registers %.1f to %.1f ps, mean %.1f ps" \
      $corner [tcl::mathfunc::min {*}$engines] [tcl::mathfunc::max {*}$engines] [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
  }
}

proc report_corner_slack {} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 167 [format "%s: setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps" $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}
