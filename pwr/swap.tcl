source flow/ipc/setup.tcl
set start $::env(PWR_START)
set step $::env(PWR_STEP)
set mode [expr {[info exists ::env(PWR_MODE)] ? $::env(PWR_MODE) : "func"}]
set floor_ps $::env(PWR_SETUP_FLOOR)
set hold_margin_ps $::env(PWR_HOLD_MARGIN)

# DESIGN AND TIMING
# The routed 1.1 database with its extracted wires, one mode a session. A
# threshold swap keeps every wire, so the 1.1 parasitics stay valid.
if {$step eq "verify"} {
  read_db $build/7_final.odb
} else {
  read_db $start/7_final.odb
}
set ::clock_tree_built 1
read_sdc constraints/ipc_$mode.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner ss $start/7_final.spef
read_spef -corner ff $start/7_final.spef
set block [ord::get_db_block]
set db [ord::get_db]

# The flow keeps every register LVT; here the RVT registers are allowed.
unset_dont_use {SDF*_R DFF*_R}

proc worst_by_corner {kind corner} {
  set path [lindex [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

# CLOCK TREE
# Every cell between a clock port and the clock pins of the registers and
# macros: buffers, inverters and clock gates. None of them is swapped, so the
# tree and its skew stay as signed off.
proc clock_tree_cells {} {
  global block
  set tree {}
  set nets {}
  foreach port {clk pclk tck} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $tree [$inst getName]]} continue
      if {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
      } elseif {[$master isBlock] || [$master isSequential] || [string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
        continue
      }
      dict set tree [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $tree
}

# FOOTPRINT
# A swap is kept only between masters of the same size, pins and obstructions,
# which the kit gives every flavour; each pair used is compared here. The
# threshold implant boxes (LVTN, RVTN, SLVTN and their P twins) must have the
# same shapes, on the layer of each one's own flavour.
proc shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set name [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
    regsub {^S?[LR]VT([NP])$} $name {VT\1} name
    lappend shapes [list OBS $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

set footprint_checked {}
proc same_footprint {from to} {
  global db footprint_checked
  if {[dict exists $footprint_checked "$from $to"]} {
    return [dict get $footprint_checked "$from $to"]
  }
  set a [$db findMaster $from]
  set b [$db findMaster $to]
  set same [expr {$b ne "NULL" && [$a getWidth] == [$b getWidth] && [$a getHeight] == [$b getHeight]
                  && [$a getSite] eq [$b getSite] && [shapes $a] eq [shapes $b]}]
  dict set footprint_checked "$from $to" $same
  return $same
}

# CANDIDATES
# LVT and SLVT cells with a timing view, outside the clock tree. The
# synchronizers' stages stay LVT: a higher threshold lengthens their
# resolution time constant, which no timing check shows.
proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
    return $suffix
  }
  return ""
}

proc twin {master suffix} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$suffix" twin
  return $twin
}

set timed {}
foreach cell [get_lib_cells */*] {
  dict set timed [get_name $cell] 1
}
set tree [clock_tree_cells]
puts "candidates: [dict size $tree] clock tree cells kept"

proc candidates {} {
  global block timed tree
  set list {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set suffix [flavour_of $master]
    if {$suffix ni {L SL} || ![dict exists $timed $master]} continue
    if {[dict exists $tree $name] || [string match ICG* $master] || [regexp {\.stage[12]} $name]} continue
    lappend list $inst
  }
  return $list
}

# PINS THROUGH A CELL
# The cell's own pins and the drivers of its inputs: a swap changes the
# cell's delay and output slew, and the load that each driver sees.
proc through_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend pins [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        }
      }
    }
  }
  return $pins
}

proc slacks {pins kind} {
  return [lmap pin $pins {get_property $pin slack_$kind}]
}

proc largest_loss {before after} {
  set loss 0.0
  foreach one $before two $after {
    if {$one < 1e9 && $one - $two > $loss} {
      set loss [expr {$one - $two}]
    }
  }
  return $loss
}

proc worst_through {pins kind} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_$kind]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap {inst master} {
  replace_cell [$inst getName] $master
}

# BASELINE
# The 1.1 figures of this mode, kept for the sessions that open the swapped
# database.
set baseline_file $build/baseline_$mode.txt
if {$step eq "verify"} {
  set baseline [read [open $baseline_file]]
} else {
  set baseline {}
  foreach corner {ss ff} {
    dict set baseline setup_$corner [worst_by_corner max $corner]
    dict set baseline hold_$corner [worst_by_corner min $corner]
  }
  if {$step ne "estimate" || [string match 0/* $::env(PWR_PART)]} {
    set out [open $baseline_file w]
    puts $out $baseline
    close $out
  }
}
puts "baseline: mode $mode, setup [format %.2f [dict get $baseline setup_ss]] ps at SS, hold [format %.2f [dict get $baseline hold_ss]] ps at SS and [format %.2f [dict get $baseline hold_ff]] ps at FF"

# ESTIMATE
# For each candidate and each higher flavour: the worst setup and hold slack
# through the cell before and after a trial swap, which is then undone, the
# most that any pin through it loses, and how many candidates share the worst
# setup path through the cell.
proc worst_pin {pins} {
  set worst ""
  set slack 1e9
  foreach pin $pins {
    set value [get_property $pin slack_max]
    if {$value < $slack} {
      set slack $value
      set worst $pin
    }
  }
  return $worst
}

proc path_candidates {pin} {
  global is_candidate
  if {$pin eq "" || [catch {find_timing_paths -through $pin -path_delay max -group_path_count 1} paths]} {
    return [list 1e9 0]
  }
  set path [lindex $paths 0]
  if {$path eq ""} {
    return [list 1e9 0]
  }
  set names {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    dict set names [string range $name 0 [expr {[string last / $name] - 1}]] 1
  }
  set count 0
  foreach name [dict keys $names] {
    if {[dict exists $is_candidate $name]} {
      incr count
    }
  }
  return [list [get_property $path slack] $count]
}

if {$step eq "estimate"} {
  lassign [split $::env(PWR_PART) /] part parts
  set all [candidates]
  set is_candidate {}
  foreach inst $all {
    dict set is_candidate [$inst getName] 1
  }
  set out [open $::env(PWR_OUT) w]
  puts $out "instance\tmaster\ttarget\tsame_footprint\tsetup_before\tsetup_after\tsetup_loss\thold_before\thold_after\thold_loss\tpath_slack\tpath_candidates"
  set index 0
  foreach inst $all {
    if {[incr index] % $parts != $part} continue
    set master [[$inst getMaster] getName]
    set pins [through_pins $inst]
    set setup [slacks $pins max]
    set hold [slacks $pins min]
    set setup_worst [tcl::mathfunc::min {*}$setup]
    set hold_worst [tcl::mathfunc::min {*}$hold]
    lassign [path_candidates [worst_pin $pins]] path_slack path_count
    set targets [expr {[flavour_of $master] eq "SL" ? {L R} : {R}}]
    foreach suffix $targets {
      set target [twin $master $suffix]
      if {![dict exists $timed $target] || ![same_footprint $master $target]} {
        puts $out "[$inst getName]\t$master\t$target\t0\t$setup_worst\t-\t-\t$hold_worst\t-\t-\t$path_slack\t$path_count"
        continue
      }
      swap $inst $target
      set setup_after [slacks $pins max]
      set hold_after [slacks $pins min]
      puts $out "[$inst getName]\t$master\t$target\t1\t$setup_worst\t[tcl::mathfunc::min {*}$setup_after]\t[largest_loss $setup $setup_after]\t$hold_worst\t[tcl::mathfunc::min {*}$hold_after]\t[largest_loss $hold $hold_after]\t$path_slack\t$path_count"
      swap $inst $master
    }
  }
  close $out
  puts "estimate: part $part of $parts in mode $mode written to $::env(PWR_OUT)"
  exit
}

# MATCH WITH SIGN-OFF
# The paths that sign-off reported on the 1.1 layout, timed again here from
# the same startpoint to the same endpoint pin.
if {$step eq "match"} {
  set in [open $::env(PWR_PATHS)]
  set out [open $::env(PWR_OUT) w]
  gets $in header
  puts $out "$header\tstage_slack"
  while {[gets $in line] >= 0} {
    lassign [split $line \t] kind corner from to signoff
    set options [list -path_delay $kind -corner [string tolower $corner] -to [sta::find_pin $to]]
    if {[get_ports -quiet $from] ne ""} {
      lappend options -from [get_ports $from]
    } elseif {[set start [sta::find_instance $from]] ne "NULL" && $start ne ""} {
      lappend options -from $start
    }
    set path [lindex [find_timing_paths {*}$options -group_path_count 1] 0]
    puts $out "$line\t[expr {$path eq "" ? "-" : [format %.4f [expr {[get_property $path slack] / 1000.0}]]}]"
  }
  close $out
  foreach corner {ss ff} {
    puts "match: mode $mode, $corner, worst setup [format %.2f [worst_by_corner max $corner]] ps, worst hold [format %.2f [worst_by_corner min $corner]] ps"
  }
  exit
}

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
proc read_swaps {path} {
  global swapped
  set in [open $path]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line \t] name original final
    dict set swapped $name $original
  }
  close $in
}

proc write_swaps {path} {
  global swapped block
  set out [open $path w]
  puts $out "instance\toriginal\tfinal"
  foreach name [lsort [dict keys $swapped]] {
    puts $out "$name\t[dict get $swapped $name]\t[[[$block findInst $name] getMaster] getName]"
  }
  close $out
}

proc undo_on_path {path} {
  global swapped block
  set undone 0
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set name [string range $name 0 [expr {[string last / $name] - 1}]]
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
# 1.1's worst or no worse than before.
if {$step eq "swap"} {
  set in [open $::env(PWR_ORDER)]
  gets $in
  set kept 0
  set refused_setup 0
  set refused_hold 0
  set passed_over 0
  while {[gets $in line] >= 0} {
    lassign [split $line \t] name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      incr passed_over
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
      if {![dict exists $swapped $name]} {
        dict set swapped $name $from
      }
      incr kept
    }
  }
  close $in
  puts "swap: $kept moves kept, $refused_setup refused for setup, $refused_hold for hold, $passed_over passed over"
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
write_swaps $build/swaps.tsv
write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog $build/7_final.v
write_sdc $build/7_final.sdc
puts "pwr: [dict size $swapped] cells swapped in $build/7_final.odb"
