source [file dirname [info script]]/setup.tcl
load_design 4_place
load_timing
set_routing_layers -signal M2-M7 -clock M4-M7

# CLOCK TREE
# Trunks and branches are priced on M5 (19 ohm/um, against the platform's 51
# estimate), with BUFx12-class cells at the root. The tree builder balances
# gated branches against the ungated ones; root gates already stand at the
# clock entry.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers, which exists now.
set ::clock_tree_built 1
load_timing
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 5_clock_tree

# PORT CLOCK GATES
# tm_req_valid and tm_rsp_ready reach the enables of the port's clock gates
# straight from the pins. Under each gate the tree builder hangs a buffered
# branch, which clocks the gate 160 to 175 ps ahead of its registers. A gate
# whose enable keeps less than 30 ps of setup slack once the tree is built
# is cloned, one copy for every 16 registers along the edge, and each copy
# drives its registers with no buffer below it. Buffers in front of each
# copy's clock pin bring its registers to the mean arrival of the clk
# registers, so the gates are clocked one gate delay ahead of them. The
# others keep their branch, since the buffers in front of the copies sit on
# the ungated trunk and toggle in idle.
proc clock_branch {net} {
  set buffers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
      lassign [clock_branch [[$inst findITerm Y] getNet]] below_buffers below_sinks
      lappend buffers {*}$below_buffers
      lappend sinks {*}$below_sinks
    } else {
      lappend sinks $iterm
    }
  }
  list $buffers $sinks
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [pin_of $iterm] arrival_max_rise]}]
  }
  expr {$total / [llength $iterms]}
}

proc clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![get_property [get_property $pin instance] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_of {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set mean [mean_of [clock_pins clk]]
puts [format "port gates: mean clk arrival at the registers %.1f ps" $mean]
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set delay_cell BUFx4_ASAP7_75t_L
set registers_per_gate 16
set enable_margin 30.0
foreach gate {u_tm_port.u_head_gate.u_icg u_tm_port.u_skid_gate.u_icg u_tm_port.u_out_gate.u_icg u_tm_port.u_back_gate.u_icg} {
  set inst [$block findInst $gate]
  set enable_slack [get_property [get_pins $gate/ENA] slack_max]
  if {$enable_slack >= $enable_margin} {
    puts [format "port gates: %s keeps its branch, enable slack %.1f ps" $gate $enable_slack]
    continue
  }
  puts [format "port gates: %s is cloned, enable slack %.1f ps" $gate $enable_slack]
  lassign [clock_branch [[$inst findITerm GCLK] getNet]] buffers sinks
  set before [mean_arrival $sinks]
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  $inst swapMaster $gate_master

  # Clusters along the edge
  set by_x [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [[$iterm getInst] getLocation] 0]}]]
  set count [expr {int(ceil([llength $sinks] / double($registers_per_gate)))}]
  set size [expr {int(ceil([llength $sinks] / double($count)))}]
  set copies {}
  for {set index 0} {$index < $count} {incr index} {
    set members [lmap pair [lrange $by_x [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] {lindex $pair 0}]
    if {$index == 0} {
      set copy $inst
    } else {
      set copy [odb::dbInst_create $block $gate_master ${gate}_copy$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set gated [odb::dbNet_create $block ${gate}_copy${index}_gclk]
      $gated setSigType CLOCK
      [$copy findITerm GCLK] connect $gated
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $gated
      }
    }
    lappend copies $copy $members
  }

  # The copies stand together at the centre of all the gate's registers, so
  # that the enable stays a short net; each copy's own branch is the longer.
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  foreach {copy members} $copies {
    $copy setPlacementStatus PLACED
    $copy setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  }

  # Delays in front of each copy
  estimate_parasitics -placement
  foreach {copy members} $copies {
    set added 0
    while {[mean_arrival $members] < $mean - 8 && $added < 12} {
      lassign [$copy getLocation] copy_x copy_y
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$copy getName]/CLK] \
        -location [list [expr {$copy_x / double($dbu)}] [expr {$copy_y / double($dbu)}]] \
        -buffer_name port_gate_delay -net_name port_gate_clock
      estimate_parasitics -placement
      incr added
    }
    puts [format "port gates: %s drives %d registers with %d buffers in front, registers at %.1f ps (%.1f before), gate clock at %.1f ps" \
      [$copy getName] [llength $members] $added [mean_arrival $members] $before [get_property [get_pins [$copy getName]/CLK] arrival_max_rise]]
  }
}
detailed_placement
estimate_parasitics -placement

# PORT RESET SYNCHRONIZERS
# The last stage of each port's reset synchronizer gates the port's handshake
# outputs (tm_req_ready, tm_rsp_valid, ntf_ready and the memory handshakes)
# through one gate, and that is the longest path to a tm_* pin. Its clock pin
# moves from its leaf buffer's output to that buffer's input, about 25 ps
# earlier, which the 5% port-register skew allows. The stage before it has
# most of a period to resolve, so the synchronizer gives up little.
foreach stage {u_north_port_reset_sync.stage2 u_south_port_reset_sync.stage2} {
  set inst ""
  foreach candidate [$block getInsts] {
    if {[string match ${stage}* [$candidate getName]] && [[$candidate getMaster] isSequential]} {
      set inst $candidate
    }
  }
  if {$inst eq ""} {
    error "port reset synchronizers: no register $stage"
  }
  set clock_iterm [$inst findITerm CLK]
  set leaf [[[$clock_iterm getNet] getFirstOutput] getInst]
  if {![regexp {^BUF} [[$leaf getMaster] getName]]} {
    error "port reset synchronizers: [$inst getName] hangs on [$leaf getName], not a clock buffer"
  }
  set before [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  set upper [[$leaf findITerm A] getNet]
  $clock_iterm disconnect
  $clock_iterm connect $upper
  estimate_parasitics -placement
  puts [format "port reset synchronizers: %s clocked at %.1f ps, %.1f before, mean %.1f" \
    [$inst getName] [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] $before $mean]
}

# REPAIR
# Setup at SS; hold at SS and FF with a small margin for routing. Repair goes
# on past an end that it cannot close, so that one port path does not leave
# the rest unrepaired.
# Hold from tm_req_data is repaired in the ECO stage, once the port gates
# that clock its registers are balanced on extracted wires.
set_false_path -hold -from [get_ports tm_req_data*]
set_opt_config -close_reachable 1
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
keep_synchronizers_lvt
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew -digits 1 > $build/reports/5_clock_skew.txt
report_stage 5_clock
save_stage 5_clock
