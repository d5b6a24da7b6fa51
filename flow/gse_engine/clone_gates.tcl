# Clock gate cloning ahead of the clock tree.
#
# Each gse_clock_gate is one ICG cell whose gated net reaches registers all
# over the engine. The tree builder then builds a subtree from the gate's
# place to every one of them, and balances the shallower ungated tree against
# the deepest such branch with delay buffers ahead of its root (eleven, about
# 200 ps, in engine-route-7). Here a gate with more than max_sinks loads is
# split: its loads are cut in halves along the longer side of their box until
# each part has at most max_sinks, and each part gets its own copy of the gate,
# fed by the same clock, enable and test enable and placed at the part's
# centre, so that every gated subtree is local and the gates become leaves of
# the main tree. A copy has the same function as the original, so the
# register next-state functions do not change.

proc clone_gate_loads_split {loads max_sinks max_span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || ([llength $loads] <= $max_sinks && $width + $height <= $max_span)} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clone_gate_loads_split [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
    [clone_gate_loads_split [lrange $sorted $half end] $max_sinks $max_span]]
}

proc clone_clock_gates {max_sinks max_span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set span [expr {round($max_span * $dbu)}]
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set cloned 0
  set copies 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $iterm $x $y]
    }
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set parts [clone_gate_loads_split $loads $max_sinks $span]
    if {[llength $parts] == 1} {
      continue
    }
    set number 0
    foreach part $parts {
      set xs [lmap load $part {lindex $load 1}]
      set ys [lmap load $part {lindex $load 2}]
      set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
      set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
      if {$number == 0} {
        set cell $gate
      } else {
        set name "[$gate getName]_clone_$number"
        set cell [odb::dbInst_create $block [$gate getMaster] $name]
        foreach iterm [$gate getITerms] {
          set input [$iterm getNet]
          if {$input ne "NULL" && [$iterm isInputSignal]} {
            [$cell findITerm [[$iterm getMTerm] getName]] connect $input
          }
        }
        set part_net [odb::dbNet_create $block "[$net getName]_clone_$number"]
        $part_net setSigType CLOCK
        [$cell findITerm GCLK] connect $part_net
        foreach load $part {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $part_net
        }
        incr copies
      }
      $cell setPlacementStatus PLACED
      $cell setLocation $x $y
      incr number
    }
    incr cloned
  }
  utl::info FLW 110 "$cloned clock gates split into parts of at most $max_sinks loads and $max_span um of width and height, $copies copies added"
  return $copies
}
