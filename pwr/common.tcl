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

# The layout database's name of the cell of a timing pin; the timer prints
# names without the database's escapes.
proc cell_of {pin} {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "" || $term eq "NULL" || [catch {[$term getInst] getName} name]} {
    return ""
  }
  return $name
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
