# The signal nets that a detailed routing report names, as dbNet objects.
# A missing report, a line or a source that is not read, or a net that is
# not in the block stops the session: none of them is taken for a clean
# report.
proc read_drc_nets {report block} {
  if {![file exists $report]} {
    utl::error FLW 133 "no routing report $report to read"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set names {}
  set nets {}
  set violations 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[string match "violation type:*" $line]} {
      incr violations
    } elseif {[string match "srcs:*" $line]} {
      foreach source [split [string trim [string range $line 5 end]] " "] {
        if {$source eq ""} {
          continue
        }
        if {[string match "net:*" $source]} {
          set name [string range $source 4 end]
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
          }
          if {$net eq "NULL"} {
            utl::error FLW 134 "net $name of the routing report $report is not in the block"
          }
          if {![$net isSpecial] && [lsearch -exact $names $name] < 0} {
            lappend names $name
            lappend nets $net
          }
        } elseif {![regexp {^(inst|obs|iterm|bterm|blockage):} $source]} {
          utl::error FLW 135 "source $source of the routing report $report is not read"
        }
      }
    } elseif {![string match "bbox*" $line] && ![string match "comment:*" $line]} {
      utl::error FLW 136 "line of the routing report $report is not read: $line"
    }
  }
  utl::info FLW 137 "routing report $report: $violations violations, [llength $nets] signal nets to route again: $names"
  return $nets
}
