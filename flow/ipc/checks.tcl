# Checks that stop the flow on a database that sign-off would refuse.

proc check_constraints {} {
  global build sdc_messages
  set unmatched [regexp -all -line {not found|does nothing} $sdc_messages]
  if {$unmatched} {
    error "constraints: $unmatched commands of the SDC name nothing"
  }
  check_setup -verbose -unconstrained_endpoints > $build/reports/unconstrained.txt
  set report [open $build/reports/unconstrained.txt]
  set text [read $report]
  close $report
  if {[regexp {(\d+) unconstrained endpoints} $text -> count] && $count > 0} {
    error "constraints: $count unconstrained endpoints, listed in $build/reports/unconstrained.txt"
  }
  puts "constraints: every command matches, no unconstrained endpoint"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macros: $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macros: $name is turned [$inst getOrient]; pins must face a channel"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macros: $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "macros: [llength $boxes] fixed inside the core, none overlapping"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$loose < 10} {
          puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        incr loose
      }
    }
  }
  if {$loose} {
    error "supplies: $loose supply pins unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "supplies: every supply pin connected, both grids whole"
}
