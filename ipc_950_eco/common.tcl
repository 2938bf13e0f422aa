# Procedures of the 1.4 timing ECO, shared by its estimate (trial.tcl) and its
# stage (eco.tcl). Both start from the 1.3 final database and its extracted
# parasitics, with the grade's libraries, constraints and cell rules
# (flow/ipc_950/setup.tcl).
source flow/ipc_950/setup.tcl
set start $::env(GRADE_ECO_START)

# The aim of the grade's clock stage for the port gates' registers: 8 ps
# before the mean arrival of clk at the registers.
set port_gate_aim 8.0

# Hold at FF that the estimate leaves on a register leg of tm_req_data once
# hold buffers are taken out: sign-off's +10 ps floor and 5 ps for the wires
# of the merged nets, which the estimate prices without their second half.
set leg_hold_target 15.0

# Legs whose setup at SS is at or above this after the port gate balance keep
# their hold buffers: the stage's aim of +15 ps and 10 ps to spare.
set leg_setup_limit 25.0

# Hold at FF that the stage's one hold repair aims at, on the ends whose hold
# the stage's edits took under it: sign-off's +10 ps floor and 2 ps for the
# routes of the repair's own buffers.
set hold_repair_aim 12.0

# Setup at SS under which the stage stops on an end that it changed: sign-off's
# +10 ps floor and the most that the layout session reads port paths under
# sign-off (3.5 ps on the 1.3 layout, where it loads both corners and so takes
# another reference register for the port budgets).
set port_setup_floor 13.5

# The constraints place the port budgets on the register nearest the mean
# clock arrival, which they find when read. They are read again once the
# extracted wires are in, as sign-off reads them.
proc start_design {} {
  global start block dbu
  read_db $start/7_final.odb
  set ::clock_tree_built 1
  load_timing
  set_propagated_clock [all_clocks]
  set_routing_layers -signal M2-M7 -clock M4-M7
  read_spef -corner ss $start/7_final.spef
  read_spef -corner ff $start/7_final.spef
  retime
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
}

proc retime {} {
  if {[array exists ::clock_arrival::chosen]} {
    array unset ::clock_arrival::chosen
  }
  load_timing
  set_propagated_clock [all_clocks]
  puts "timing: port budgets against [join [lmap name [array names ::clock_arrival::chosen] {lindex [split $name ,] 1}] {, }]"
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc ps {value} {
  format %.1f [expr {$value * 1.0}]
}

# ENDPOINTS UNDER THE AIM
# Every endpoint whose setup slack at SS is under the limit, registers, clock
# gate enables, macro pins and outputs alike, worst first, as "slack pin".
proc endpoints_under {limit} {
  set found {}
  foreach path [find_timing_paths -path_delay max -slack_max [expr {$limit * 1.0}] -group_path_count 100000 -endpoint_path_count 1 -corner ss] {
    lappend found [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  lsort -real -index 0 $found
}

proc report_endpoints {title limit file} {
  set ends [endpoints_under $limit]
  set out [open $file w]
  puts $out "$title: [llength $ends] endpoints under +$limit ps setup at SS"
  foreach end $ends {
    lassign $end slack pin
    set pins [get_pins -quiet $pin]
    set hold [expr {[llength $pins] ? [get_property $pins slack_min] : [get_property [get_ports $pin] slack_min]}]
    puts $out [format "%7.1f  hold %7.1f  %s" $slack $hold $pin]
  }
  close $out
  puts "$title: [llength $ends] endpoints under +$limit ps setup, worst [expr {[llength $ends] ? [ps [lindex $ends 0 0]] : {none}}] ps"
}

# PORT GATE BALANCE
# The clock stage set one or two BUFx4 delay buffers in front of each port
# gate copy on placement estimates, so that the copy's registers arrive 8 ps
# before the mean. On the extracted wires, the buffer next to each copy is
# taken out while that brings the copy's registers nearer to that aim. The
# first buffer, which takes the long tap wire, stays. The copies themselves
# are not touched.
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {![get_property [get_property $pin instance] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

proc port_gate_copies {} {
  global block
  set copies {}
  foreach inst [$block getInsts] {
    if {[string match u_tm_port.u_*_gate.u_icg* [$inst getName]]
        && [string match port_gate_delay* [[[[[$inst findITerm CLK] getNet] getFirstOutput] getInst] getName]]} {
      lappend copies [$inst getName]
    }
  }
  lsort $copies
}

proc balance_port_gates {} {
  global block port_gate_aim rehung
  set mean [mean_arrival [register_clock_pins]]
  puts [format "port gates: mean clk arrival at the registers %.1f ps, aim %.1f ps" $mean [expr {$mean - $port_gate_aim}]]
  foreach name [port_gate_copies] {
    set copy [$block findInst $name]
    set registers {}
    foreach iterm [[[$copy findITerm GCLK] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend registers [pin_of $iterm]
      }
    }
    set arrival [mean_arrival $registers]
    set before $arrival
    set taken {}
    while 1 {
      set clock_net [[$copy findITerm CLK] getNet]
      set buffer [[$clock_net getFirstOutput] getInst]
      if {![string match port_gate_delay* [$buffer getName]] || [llength [$clock_net getITerms]] != 2} break
      set above [[$buffer findITerm A] getNet]
      set feeder [$above getFirstOutput]
      if {$feeder eq "NULL" || ![string match port_gate_delay* [[$feeder getInst] getName]]} break
      set saving [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
      if {abs($arrival - $saving - ($mean - $port_gate_aim)) >= abs($arrival - ($mean - $port_gate_aim))} break
      lappend taken [$buffer getName]
      take_out_buffer $buffer "delay buffer in front of $name, taken out by the port gate balance"
      set arrival [mean_arrival $registers]
    }
    if {[llength $taken]} {
      lappend rehung $name
    }
    puts [format "port gates: %s drives %d registers at %+.1f ps from the mean, %+.1f ps after the balance; taken out: %s" \
      $name [llength $registers] [expr {$before - $mean}] [expr {$arrival - $mean}] [expr {[llength $taken] ? $taken : "none"}]]
  }
}

# TAKING A BUFFER OUT
# The buffer's loads move to its input net, whose wires are then routed again
# with them; its output net goes. Each cell taken out is written down with its
# reason for sign-off's frozen exceptions.
proc take_out_buffer {buffer reason} {
  global block removed touched deleted
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength [$output getBTerms]]} {
    error "take out: [$buffer getName] drives a port"
  }
  set name [$buffer getName]
  set box [$buffer getBBox]
  set place [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}]
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  dict unset touched [$output getName]
  dict set deleted [$output getName] 1
  odb::dbNet_destroy $output
  dict set touched [$input getName] 1
  lappend removed [list $name $reason $place]
}

# LEGS OF tm_req_data
# From each pin of tm_req_data the path runs through the port's input buffer
# to the fork, the first net with more than one load. From the fork, one leg
# runs to each register: on the head leg through the head register's input
# gate, on the skid leg straight on, and on each through the hold buffers that
# repair put there. A leg is listed as {fork_net register_pin hold_buffers},
# the buffers from the fork on. Hold buffers between the pin and the fork are
# listed apart.
proc is_hold_buffer {inst} {
  expr {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}
}

proc tm_req_data_legs {} {
  global block ahead_of_fork
  set legs {}
  set ahead_of_fork {}
  foreach bterm [$block getBTerms] {
    if {![string match tm_req_data* [$bterm getName]]} continue
    set net [$bterm getNet]
    # to the fork
    while 1 {
      set loads [lsearch -all -inline -exact -not [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : ""}}] ""]
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
      if {[is_hold_buffer $inst]} {
        lappend ahead_of_fork [list [$bterm getName] [$inst getName]]
      }
      set net [[$inst findITerm Y] getNet]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set buffers {}
      set at $iterm
      while 1 {
        set inst [$at getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend legs [list [$net getName] [get_full_name [pin_of $at]] $buffers]
          break
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} break
        if {[is_hold_buffer $inst]} {
          lappend buffers [$inst getName]
        }
        set next [lsearch -all -inline -exact -not [lmap load [[$output getNet] getITerms] {expr {[$load getIoType] eq "INPUT" ? $load : ""}}] ""]
        if {[llength $next] != 1} break
        set at [lindex $next 0]
      }
    }
  }
  return $legs
}

# Delay of a buffer at the corner where the STA reads it: the late arrivals
# at SS and the early ones at FF, both edges, the larger of them.
proc buffer_delay {name kind} {
  set delay 0.0
  foreach edge {rise fall} {
    set y [get_property [get_pins $name/Y] arrival_${kind}_$edge]
    set a [get_property [get_pins $name/A] arrival_${kind}_$edge]
    set delay [expr {max($delay, $y - $a)}]
  }
  return $delay
}

# HOLD BUFFERS OF THE LEGS
# On each leg whose register has under the setup limit at SS, hold buffers are
# taken out, longest at FF first, while the register's hold at FF stays at the
# target or above. The leg's own hold slack counts every path into the pin.
proc trim_legs {legs} {
  global leg_hold_target leg_setup_limit
  set plan {}
  foreach leg $legs {
    lassign $leg fork pin buffers
    set setup [get_property [get_pins $pin] slack_max]
    set hold [get_property [get_pins $pin] slack_min]
    if {$setup >= $leg_setup_limit || ![llength $buffers]} {
      lappend plan [list $pin $setup $hold {} 0.0 0.0]
      continue
    }
    set priced {}
    foreach name $buffers {
      lappend priced [list $name [buffer_delay $name min] [buffer_delay $name max]]
    }
    set spare [expr {$hold - $leg_hold_target}]
    set taken {}
    set hold_loss 0.0
    set setup_gain 0.0
    foreach entry [lsort -real -decreasing -index 1 $priced] {
      lassign $entry name fast slow
      if {$fast <= $spare - $hold_loss} {
        lappend taken $name
        set hold_loss [expr {$hold_loss + $fast}]
        set setup_gain [expr {$setup_gain + $slow}]
      }
    }
    lappend plan [list $pin $setup $hold $taken $hold_loss $setup_gain]
  }
  return $plan
}

# HOLD OF EVERY REGISTER DATA PIN
# Sign-off's hold floor binds at FF; the STA's minimum slack over both
# corners is the FF one.
proc register_holds {} {
  set holds {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF"} {
      dict set holds [get_full_name $pin] $slack
    }
  }
  return $holds
}

# Ends under the aim now that were at or above it before the edits and lost
# more than the timer's noise of 0.5 ps on rerouted neighbours, worst first,
# as {pin before after setup}.
proc hold_drops {before aim} {
  set found {}
  dict for {name slack} [register_holds] {
    if {$slack < $aim && (![dict exists $before $name] || ([dict get $before $name] >= $aim && [dict get $before $name] - $slack > 0.5))} {
      set was [expr {[dict exists $before $name] ? [dict get $before $name] : "INF"}]
      lappend found [list $name $was $slack [get_property [get_pins $name] slack_max]]
    }
  }
  lsort -real -index 2 $found
}

# ONE HOLD REPAIR, AT THE REGISTER SIDE
# Each end that the edits took under the aim gets a hold buffer beside its
# register pin, and a second while the end is still short. The layout tool's
# own hold repair is not used here: it pads ends that meet hold narrowly,
# which is how the legs came to carry more delay than they need.
set hold_cell BUFx2_ASAP7_75t_R

proc pad_hold {pins aim} {
  global block hold_cell touched created
  set added {}
  foreach name $pins {
    set pin [get_pins $name]
    if {[get_property $pin slack_max] < 50.0} {
      puts [format "hold: %s left short, its setup of %.1f ps cannot carry a hold buffer" $name [get_property $pin slack_max]]
      continue
    }
    for {set round 0} {$round < 2 && [get_property $pin slack_min] < $aim} {incr round} {
      set register [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set box [$register getBBox]
      set old_net [[$register findITerm [get_property $pin lib_pin_name]] getNet]
      dict set touched [$old_net getName] 1
      insert_buffer -buffer_cell $hold_cell -load_pins $pin \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name hold_eco -net_name hold_eco_net
      set new_net [[$register findITerm [get_property $pin lib_pin_name]] getNet]
      set buffer [[$new_net getFirstOutput] getInst]
      dict set touched [$new_net getName] 1
      dict set created [$new_net getName] 1
      lappend added $buffer
      puts [format "hold: %s gets %s, %.1f ps" $name [$buffer getName] [get_property $pin slack_min]]
    }
  }
  return $added
}

# The worst setup at SS and hold at FF over the register legs.
proc report_legs {title legs} {
  set setup {INF {}}
  set hold {INF {}}
  foreach leg $legs {
    set pin [lindex $leg 1]
    set slack [get_property [get_pins $pin] slack_max]
    if {[lindex $setup 0] eq "INF" || $slack < [lindex $setup 0]} {
      set setup [list $slack $pin]
    }
    set slack [get_property [get_pins $pin] slack_min]
    if {[lindex $hold 0] eq "INF" || $slack < [lindex $hold 0]} {
      set hold [list $slack $pin]
    }
  }
  puts "$title: legs' worst setup [ps [lindex $setup 0]] ps at [lindex $setup 1], worst hold [ps [lindex $hold 0]] ps at [lindex $hold 1]"
}

# CLOCK WIRES
# A signature of every clock net's wires, to see that the router left alone
# the clock nets that the stage did not change.
proc clock_wires {} {
  global block
  set wires {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    set box [$wire getBBox]
    dict set wires [$net getName] [list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $wires
}

# MASTERS
proc masters {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}
