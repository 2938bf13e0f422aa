source [file dirname [info script]]/common.tcl
set removed {}
set rehung {}
set touched {}
set deleted {}
set created {}
start_design
file mkdir $build/reports
puts "eco: start $start/7_final.odb, [llength [$block getInsts]] cells"
report_stage 8_start
report_endpoints "1.3 final" 15 $build/reports/8_ends_start.txt
set hold_before [register_holds]
set setup_before [endpoints_under $port_setup_floor]
set clock_before [clock_wires]
set masters_before [masters]
set legs [tm_req_data_legs]
report_legs "1.3 final" $legs

# PROTECTED CELLS
# Root gates, port gate copies and synchronizer stages keep master and place.
set protected {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *.u_root_gate.u_icg $name] || [string match u_tm_port.u_*_gate.u_icg* $name]
      || ([regexp {\.stage[12]} $name] && [[$inst getMaster] isSequential])} {
    dict set protected $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
puts "eco: [dict size $protected] root gates, port gate copies and synchronizer stages held"

# PORT GATE BALANCE
# The router follows every net that an edit touches from here on.
global_route -start_incremental
balance_port_gates
report_legs "port gates balanced" $legs

# HOLD BUFFERS AHEAD OF THE FORK
foreach entry $ahead_of_fork {
  lassign $entry port name
  take_out_buffer [$block findInst $name] "hold buffer between $port and its fork"
}
puts "fork: [llength $ahead_of_fork] hold buffers between a pin of tm_req_data and its fork taken out"

# HOLD BUFFERS ON THE REGISTER LEGS
set trimmed 0
foreach entry [trim_legs $legs] {
  lassign $entry pin setup hold taken
  foreach name $taken {
    take_out_buffer [$block findInst $name] "hold buffer on the leg of tm_req_data into $pin, over the hold that the leg needs"
    incr trimmed
  }
}
puts "legs: [llength $legs] register legs of tm_req_data, $trimmed hold buffers taken out"
report_legs "trimmed" $legs

# ROUTE THE CHANGED NETS
proc route_touched {report} {
  global block touched
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report
}

proc extract_and_read {stage} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$stage.spef
  read_spef -corner ss $build/$stage.spef
  read_spef -corner ff $build/$stage.spef
}

route_touched $build/reports/8_trimmed_drc.rpt
puts "route: [dict size $touched] nets routed again after the edits"
extract_and_read 8_trimmed
retime
report_stage 8_trimmed
report_legs "trimmed, routed" $legs

# HOLD REPAIR
# Only new cells move: every other cell is held FIRM while they are
# legalized, and one that moved all the same stops the stage.
proc clear_fill {cells margin} {
  global block dbu
  set margin [expr {round($margin * $dbu)}]
  set removed_fill 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set x0 [expr {$x - $margin}]
    set y0 [expr {$y - $margin}]
    set x1 [expr {$x + $margin}]
    set y1 [expr {$y + $margin}]
    foreach fill [$block getInsts] {
      if {![string match FILLER_* [$fill getName]] && ![string match DECAP_* [$fill getName]]} continue
      set box [$fill getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $fill
        incr removed_fill
      }
    }
  }
  return $removed_fill
}

set short [hold_drops $hold_before $hold_repair_aim]
puts "hold: [llength $short] ends that the edits took under +$hold_repair_aim ps at FF"
foreach entry $short {
  lassign $entry pin before after
  puts [format "hold: %s %.1f -> %.1f ps" $pin $before $after]
}
set first_round $touched
set touched {}
global_route -start_incremental
set added [pad_hold [lmap entry $short {lindex $entry 0}] $hold_repair_aim]
set fill_removed [clear_fill $added 2.0]
set is_new {}
foreach inst $added {
  dict set is_new [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held [list $inst [$inst getLocation]]
  }
}
detailed_placement
set moved 0
foreach entry $held {
  lassign $entry inst location
  $inst setPlacementStatus PLACED
  if {[$inst getLocation] ne $location} {
    puts "place: held cell [$inst getName] moved from $location to [$inst getLocation]"
    incr moved
  }
}
puts "place: [llength $added] new cells legalized, $fill_removed fill cells cleared, [llength $held] cells held, $moved of them moved"
if {$moved} {
  error "place: $moved held cells moved"
}
global_connect
route_touched $build/reports/8_repaired_drc.rpt
puts "route: [dict size $touched] nets routed again after the hold repair"
set touched [dict merge $first_round $touched]
extract_and_read 7_final
retime
report_stage 8_eco
report_legs "final" $legs
report_endpoints "final" 15 $build/reports/8_ends_final.txt
puts "nets: [dict size $deleted] deleted, [expr {[dict size $touched] - [dict size $created]}] changed, [dict size $created] new"

# CHECKS OF THE STAGE
# The stage stops on a root gate, port gate copy or synchronizer stage that
# changed, a start cell of another size, a clock net that the router moved
# without a change of its pins, an end whose hold it took under the floor or
# whose setup it took under the floor and the timer's offset.
set faults {}
dict for {name entry} $protected {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $entry} {
    lappend faults "protected cell $name changed"
  }
}
dict for {name master} $masters_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    lappend faults "$name resized from $master to [[$inst getMaster] getName]"
  }
}
dict for {name signature} [clock_wires] {
  if {![dict exists $touched $name] && [dict exists $clock_before $name] && [dict get $clock_before $name] ne $signature} {
    lappend faults "clock net $name routed again"
  }
}
foreach entry [hold_drops $hold_before 10.0] {
  lappend faults [format "hold of %s %.1f ps" [lindex $entry 0] [lindex $entry 2]]
}
set was_short [lmap entry $setup_before {lindex $entry 1}]
foreach entry [endpoints_under $port_setup_floor] {
  lassign $entry slack pin
  if {$pin ni $was_short} {
    lappend faults [format "setup of %s %.1f ps" $pin $slack]
  }
}
foreach fault $faults {
  puts "eco: $fault"
}
if {[llength $faults]} {
  error "eco: [llength $faults] faults"
}

# FROZEN EXCEPTIONS
set out [open $build/frozen.toml w]
puts $out "# Generated by ipc_950_eco/eco.tcl from the 1.3 final database; make"
puts $out "# grade-eco-frozen-list copies it here."
puts $out "\[frozen\]"
puts $out "reason = \"the timing ECO takes out the listed delay and hold buffers: the delay buffer next to each of the five listed port gate copies, whose registers the extracted wires clock late of the clock stage's aim, so that each copy, itself unchanged, hangs on the buffer before it; and hold buffers on the register legs of tm_req_data over the hold that each leg needs\""
puts $out "except = \["
foreach name [lsort $rehung] {
  puts $out "  \"$name\","
}
foreach entry [lsort -index 0 $removed] {
  puts $out "  \"[lindex $entry 0]\","
}
puts $out "\]"
close $out
set out [open $build/reports/added.tsv w]
foreach inst $added {
  set box [$inst getBBox]
  puts $out [join [list [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}] [[$inst getMaster] getName]] \t]
}
close $out
set out [open $build/reports/removed.tsv w]
foreach entry $removed {
  lassign $entry name reason place
  puts $out [join [list $name {*}$place $reason] \t]
}
close $out

# FILL
filler_placement {DECAP* FILLER*}
global_connect
check_placement

# HAND-OFF VIEWS
write_verilog $build/7_final.v
write_sdc $build/7_final.sdc
save_stage 7_final
puts "eco: [llength $removed] cells taken out, [llength $added] added, [llength [$block getInsts]] cells in $build/7_final.odb"
