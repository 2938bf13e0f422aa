source pwr/common.tcl

# ENDPOINTS NEAR THE FLOOR
proc near_floor {floor} {
  set count 0
  set ends {}
  foreach path [find_timing_paths -path_delay max -corner ss -slack_max [expr {$floor + 20}] -group_path_count 100000 -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  return [dict size $ends]
}

# SWAPPED CELLS AND THEIR UNDOING
# swapped holds each changed cell's 1.1 master. A path that misses the setup
# floor, or a hold path worse than 1.1's worst at its corner, takes back every
# swap on it.
set swapped {}
set retyped {}
proc read_swaps {path} {
  global swapped retyped
  set in [open $path]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line \t] name original final kind
    if {$kind eq "fill"} {
      dict set retyped $name $original
    } else {
      dict set swapped $name $original
    }
  }
  close $in
}

proc write_swaps {path} {
  global swapped retyped block
  set out [open $path w]
  puts $out "instance\toriginal\tfinal\tkind"
  foreach {list kind} [list $swapped logic $retyped fill] {
    foreach name [lsort [dict keys $list]] {
      puts $out "$name\t[dict get $list $name]\t[[[$block findInst $name] getMaster] getName]\t$kind"
    }
  }
  close $out
}

# IMPLANT SLIVERS
# The kit's rules give the LVT and SLVT layers a width of at least 108 nm
# across. A fill, decap or tap cell one or two sites wide keeps its flavour's
# implant, so once its neighbours move to RVT it can be left as a sliver. Such
# a cell takes the RVT master, which draws no threshold layer; it carries no
# logic, and its place and footprint stay.
set site_rows {}
set row_of {}
proc build_rows {} {
  global block site_rows row_of
  set rows {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  dict for {y cells} $rows {
    set sorted [lsort -integer -index 0 $cells]
    dict set site_rows $y $sorted
    set index 0
    foreach cell $sorted {
      dict set row_of [[lindex $cell 2] getName] [list $y $index]
      incr index
    }
  }
}

proc implant {inst} {
  set suffix [flavour_of [[$inst getMaster] getName]]
  return [expr {$suffix in {L SL} ? $suffix : ""}]
}

proc is_physical {inst} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]
}

# Cells of the implant run through position index of a row, and its width.
proc run_at {cells index} {
  set flavour [implant [lindex $cells $index 2]]
  if {$flavour eq ""} {
    return {}
  }
  set first $index
  while {$first > 0 && [lindex $cells [expr {$first - 1}] 1] == [lindex $cells $first 0]
         && [implant [lindex $cells [expr {$first - 1}] 2]] eq $flavour} {
    incr first -1
  }
  set last $index
  while {$last < [llength $cells] - 1 && [lindex $cells $last 1] == [lindex $cells [expr {$last + 1}] 0]
         && [implant [lindex $cells [expr {$last + 1}] 2]] eq $flavour} {
    incr last
  }
  return [list [expr {[lindex $cells $last 1] - [lindex $cells $first 0]}] [lmap cell [lrange $cells $first $last] {lindex $cell 2}]]
}

# Physical cells left as slivers around a cell, without changing them.
proc slivers_around {inst} {
  global site_rows row_of dbu
  lassign [dict get $row_of [$inst getName]] y index
  set cells [dict get $site_rows $y]
  set found {}
  foreach position [list [expr {$index - 1}] $index [expr {$index + 1}]] {
    if {$position < 0 || $position >= [llength $cells]} continue
    set run [run_at $cells $position]
    if {$run eq "" || [lindex $run 0] >= round(0.108 * $dbu)} continue
    set all_physical 1
    foreach cell [lindex $run 1] {
      if {![is_physical $cell]} {
        set all_physical 0
      }
    }
    if {!$all_physical} {
      error "implant: a run of logic cells narrower than 108 nm at [$inst getName]"
    }
    foreach cell [lindex $run 1] {
      dict set found [$cell getName] $cell
    }
  }
  return [dict values $found]
}

proc retype {cells} {
  global retyped db
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    set target [twin $master R]
    if {![same_footprint $master $target]} {
      error "implant: $target has another footprint than $master"
    }
    dict set retyped [$cell getName] $master
    $cell swapMaster [$db findMaster $target]
  }
}

# Slivers anywhere in the layout, for the check after mending.
proc all_slivers {} {
  global site_rows dbu
  set found {}
  dict for {y cells} $site_rows {
    for {set index 0} {$index < [llength $cells]} {incr index} {
      set run [run_at $cells $index]
      if {$run ne "" && [lindex $run 0] < round(0.108 * $dbu)} {
        foreach cell [lindex $run 1] {
          dict set found [$cell getName] $cell
        }
      }
    }
  }
  return [dict values $found]
}

proc undo_on_path {path} {
  global swapped block
  set undone 0
  foreach point [get_property $path points] {
    set name [cell_of [get_property $point pin]]
    if {[dict exists $swapped $name]} {
      swap [$block findInst $name] [dict get $swapped $name]
      dict unset swapped $name
      incr undone
    }
  }
  return $undone
}

# A path with no swapped cell on it is left as 1.1 had it.
proc mend {floor hold_targets} {
  set total 0
  for {set round 1} {$round <= 6} {incr round} {
    set undone 0
    set misses 0
    set unchanged 0
    set paths [find_timing_paths -path_delay max -corner ss -slack_max $floor -group_path_count 100000 -endpoint_path_count 1]
    foreach {corner target} $hold_targets {
      lappend paths {*}[find_timing_paths -path_delay min -corner $corner -slack_max $target -group_path_count 100000 -endpoint_path_count 1]
    }
    foreach path $paths {
      set count [undo_on_path $path]
      if {$count} {
        incr misses
        incr undone $count
      } else {
        incr unchanged
      }
    }
    puts "mend: round $round, $misses paths with swaps under a floor, $undone swaps undone, $unchanged paths under a floor without a swap"
    incr total $undone
    if {$misses == 0} {
      return $total
    }
  }
  error "mend: paths with swaps still under a floor after six rounds"
}

proc electrical {} {
  return [list [sta::max_slew_check_slack] [sta::max_capacitance_check_slack]]
}

# Hold on a path through a swapped cell must stay the margin above 1.1's
# worst at each corner, since the stage reads hold up to 1.3 ps above
# sign-off.
set hold_targets [list ss [expr {[dict get $baseline hold_ss] + $hold_margin_ps}] ff [expr {[dict get $baseline hold_ff] + $hold_margin_ps}]]
set hold_floor [expr {min([dict get $baseline hold_ss], [dict get $baseline hold_ff]) + $hold_margin_ps}]
puts "baseline: mode $mode, [near_floor $floor_ps] endpoints within 20 ps of the floor of $floor_ps ps, electrical slack [electrical]"

# SWAP
# Moves in the estimate's order. A move is kept if every pin through the cell
# and its input drivers keeps the setup floor, and hold there stays above
# 1.1's worst or no worse than before. Once the goal's count of cells is
# swapped, only cells already swapped may move on.
build_rows
set dbu [$block getDefUnits]
if {$step eq "swap"} {
  set max_cells $::env(PWR_MAX_CELLS)
  set in [open $::env(PWR_ORDER)]
  gets $in
  set kept 0
  set refused_setup 0
  set refused_hold 0
  set passed_over 0
  set over_cap 0
  while {[gets $in line] >= 0} {
    lassign [split $line \t] name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      incr passed_over
      continue
    }
    if {![dict exists $swapped $name] && [dict size $swapped] + [dict size $retyped] >= $max_cells} {
      incr over_cap
      continue
    }
    set pins [through_pins $inst]
    set hold_before [worst_through $pins min]
    swap $inst $to
    if {[worst_through $pins max] < $floor_ps} {
      swap $inst $from
      incr refused_setup
    } elseif {[worst_through $pins min] < min($hold_before, $hold_floor)} {
      swap $inst $from
      incr refused_hold
    } else {
      set slivers [slivers_around $inst]
      set new [expr {[dict exists $swapped $name] ? 0 : 1}]
      if {[dict size $swapped] + [dict size $retyped] + $new + [llength $slivers] > $max_cells} {
        swap $inst $from
        incr over_cap
        continue
      }
      retype $slivers
      if {$new} {
        dict set swapped $name $from
      }
      incr kept
    }
  }
  close $in
  puts "swap: $kept moves kept, $refused_setup refused for setup, $refused_hold for hold, $passed_over passed over, $over_cap left for the cap of $max_cells cells, [dict size $retyped] fill, decap and tap cells retyped"
  set undone [mend $floor_ps $hold_targets]
  puts "swap: $undone swaps undone by mending, [dict size $swapped] cells swapped"
}

# VERIFY
# Another mode on the swapped database: mend what misses here, then the
# stage's own figures.
if {$step eq "verify"} {
  read_swaps $build/swaps.tsv
  set undone [mend $floor_ps $hold_targets]
  puts "verify: mode $mode, $undone swaps undone, [dict size $swapped] cells swapped"
}

# RESULT
set result {}
foreach corner {ss ff} {
  dict set result setup_$corner [worst_by_corner max $corner]
  dict set result hold_$corner [worst_by_corner min $corner]
}
puts "result: mode $mode, setup [format %.2f [dict get $result setup_ss]] ps at SS, hold [format %.2f [dict get $result hold_ss]] ps at SS and [format %.2f [dict get $result hold_ff]] ps at FF, [near_floor $floor_ps] endpoints within 20 ps of the floor, electrical slack [electrical]"
foreach corner {ss ff} {
  if {[dict get $result hold_$corner] < [dict get $baseline hold_$corner] - 0.005} {
    error "result: hold at $corner is worse than 1.1's"
  }
}
if {[dict get $result setup_ss] < $floor_ps} {
  error "result: setup at SS is under the floor"
}
set slivers [all_slivers]
if {[llength $slivers]} {
  error "result: [llength $slivers] fill, decap or tap cells left as implant slivers, first [[lindex $slivers 0] getName]"
}
if {[dict size $swapped] + [dict size $retyped] > $::env(PWR_MAX_CELLS)} {
  error "result: more cells changed than the goal allows"
}
write_swaps $build/swaps.tsv
write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog $build/7_final.v
write_sdc $build/7_final.sdc
puts "pwr: [dict size $swapped] cells swapped and [dict size $retyped] fill, decap and tap cells retyped in $build/7_final.odb"
