source pwr/common.tcl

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
    dict set names [cell_of [get_property $point pin]] 1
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
