source [file dirname [info script]]/../ipc/routed_timing.tcl
set mode $::env(VIEW_MODE)
set tag [expr {$view_corner eq "SS" ? $mode : "${mode}_ff"}]
set source_sdc constraints/ipc_16k/ipc_16k_$mode.sdc
set target_sdc $build/views/ipc_$tag.sdc
file mkdir $build/views/check

# MODE CONSTRAINTS, AS SIGN-OFF READS THEM
read_constraints $source_sdc
report_slacks $build/views/check/${tag}_signoff.slacks

# REFERENCE ARRIVALS
# at_mean_arrival gives each port delay a reference register, the one nearest
# the clock's mean arrival. Its early and late arrival at this corner replace it.
set arrivals {}
foreach key [array names ::clock_arrival::chosen] {
  set pin $::clock_arrival::chosen($key)
  set clock [lindex [split $key ,] 0]
  set name [join [lrange [split $key ,] 1 end] ,]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $name"
  }
  dict set arrivals $clock [dict create pin $name early $early late $late mean [mean_clock_arrival $clock]]
}
set channel [open $build/views/check/${tag}_arrivals.txt w]
dict for {clock arrival} $arrivals {
  puts $channel [list $clock {*}$arrival]
}
close $channel

# SOURCE LINES
# Files sourced beside the mode's file are read in their place. Sign-off's
# arrival procedures are left out, and any other source is refused.
proc sdc_lines {path} {
  set channel [open $path]
  set lines {}
  foreach line [split [string trimright [read $channel]] \n] {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
      lappend lines "" {*}[sdc_lines [file join [file dirname $path] $name]] ""
    } elseif {$line eq "source /opt/signoff/sdc.tcl"} {
      continue
    } elseif {[regexp {^\s*source\M} $line] || [string index $line end] eq "\\"} {
      error "$path: cannot inline '$line'"
    } else {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}

# TRANSLATION
# Variables and expressions become numbers. A comment block right above a
# variable goes with it. A port delay on a mean-arrival variable counts from
# the reference register's clock, late under -max and early under -min, as
# the static timer takes a reference pin: the arrival is added to an input
# delay and taken from an output delay. The clocks are propagated, which
# at_mean_arrival did once the tree was built.
set values [interp create -safe]
$values eval {proc at_mean_arrival {clock} {list -clock $clock}}
set mean_clocks {}
set output_clocks {}
set out {}
set comments {}
set noted {}

proc arrival_note {clock} {
  global arrivals view_corner
  set arrival [dict get $arrivals $clock]
  format "# %s delays count from its arrival at %s at %s,\n# %.3f ps late (-max) and %.3f ps early (-min). The mean over its registers is %.3f ps." \
    $clock $view_corner [dict get $arrival pin] [dict get $arrival late] [dict get $arrival early] [dict get $arrival mean]
}

set propagated 0
foreach line [sdc_lines $source_sdc] {
  if {[string trim $line] eq ""} {
    if {!$propagated && [lsearch -glob $out create_clock*] >= 0} {
      lappend out "set_propagated_clock \[all_clocks\]"
      set propagated 1
    }
    lappend out {*}$comments ""
    set comments {}
    continue
  }
  if {[regexp {^\s*#} $line]} {
    if {[regexp {^# [A-Z ]+$} $line]} {
      set noted {}
    }
    lappend comments $line
    continue
  }
  if {[regexp {^set (\w+) (.*)$} $line -> name value]} {
    $values eval $line
    if {[regexp {^\[at_mean_arrival (\w+)\]$} $value -> clock]} {
      dict set mean_clocks $name $clock
      lappend out {*}$comments
    }
    set comments {}
    continue
  }

  set clock ""
  while {[regexp -indices {\{\*\}\$(\w+)} $line whole name]} {
    set name [string range $line {*}$name]
    if {[dict exists $mean_clocks $name]} {
      set clock [dict get $mean_clocks $name]
    }
    set line [string replace $line {*}$whole [$values eval [list set $name]]]
  }
  while {[regexp -indices {\[expr \{([^\}]*)\}\]} $line whole formula]} {
    set line [string replace $line {*}$whole [$values eval [list expr [string range $line {*}$formula]]]]
  }
  while {[regexp -indices {\$(\w+)} $line whole name]} {
    set line [string replace $line {*}$whole [$values eval [list set [string range $line {*}$name]]]]
  }
  lappend out {*}$comments
  set comments {}

  if {$clock ne ""} {
    if {![regexp {^set_(input|output)_delay -clock (\w+) -(max|min) ([-0-9.]+) (.*)$} $line -> direction named side delay objects] || $named ne $clock} {
      error "cannot place the arrival of $clock in '$line'"
    }
    set offset [dict get $arrivals $clock [expr {$side eq "max" ? "late" : "early"}]]
    if {$direction eq "output"} {
      set offset [expr {-$offset}]
    }
    if {$clock ni $noted} {
      lappend out [arrival_note $clock]
      lappend noted $clock
    }
    set line [format "set_%s_delay -clock %s -%s %.3f %s" $direction $clock $side [expr {$delay + $offset}] $objects]
    if {$direction eq "output" && $side eq "max"} {
      foreach port [uplevel #0 [list subst $objects]] {
        dict set output_clocks [get_name $port] $clock
      }
    }
  }
  lappend out $line

  # A bound that ignores clock latency also ignored the reference arrival of
  # the output delays at its ends, which the numbers above now carry.
  if {[regexp {^set_max_delay -ignore_clock_latency -from (\[get_ports [^\]]+\]) ([-0-9.]+)$} $line -> objects bound]} {
    set ends {}
    set paths [find_timing_paths -from [uplevel #0 [list subst $objects]] -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set port [get_name [get_property $path endpoint]]
      if {[dict exists $output_clocks $port]} {
        dict lappend ends [dict get $output_clocks $port] $port
      }
    }
    dict for {clock ports} $ends {
      lappend out [format "# The outputs that it reaches keep the bound less the late %s arrival that their delays now carry." $clock]
      lappend out [format "set_max_delay -ignore_clock_latency -from %s -to \[get_ports {%s}\] %.3f" \
        $objects [lsort -dictionary -unique $ports] [expr {$bound - [dict get $arrivals $clock late]}]]
    }
  }
}
lappend out {*}$comments

# Blank lines are collapsed.
set text [regsub -all {\n{3,}} [string trim [join $out \n]] "\n\n"]
set channel [open $target_sdc w]
puts $channel "# Written by make views from $source_sdc and the routed layout at $view_corner, for use without sign-off's arrival procedures. Times in ps."
puts $channel ""
puts $channel $text
close $channel
puts "mode constraints: $target_sdc"
