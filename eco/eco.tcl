source flow/ipc/setup.tcl
set start $::env(ECO_START)
read_db $start/7_final.odb
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set start_cells [llength [$block getInsts]]
puts "eco: start $start/7_final.odb, [llength [$block getInsts]] cells"

# EDITS
# Every net that the patch touches loses its wires and is routed again.
set touched {}
set new_cells {}
proc eco_add_instance {name master x y} {
  global block dbu new_cells
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
}

proc eco_add_net {name} {
  global block
  odb::dbNet_create $block $name
}

proc eco_net {kind target} {
  global block
  switch $kind {
    net {set net [$block findNet $target]}
    port {set net [[$block findBTerm $target] getNet]}
    pin {set net [[[$block findInst [lindex $target 0]] findITerm [lindex $target 1]] getNet]}
  }
  if {$net eq "NULL" || $net eq ""} {
    error "eco: no net for $kind $target"
  }
  return $net
}

proc eco_connect {name pin kind target} {
  global block touched
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  set net [eco_net $kind $target]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

proc eco_remove_instance {name} {
  global block touched
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

# Fill goes from around each new cell, so that it can be legalized there.
proc clear_fill {margin} {
  global block dbu new_cells
  set margin [expr {round($margin * $dbu)}]
  set boxes {}
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    lappend boxes [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} continue
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

global_route -start_incremental
source $build/patch.tcl
set dead_nets 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr dead_nets
  }
}
puts "patch: [llength $new_cells] cells added, [expr {$start_cells + [llength $new_cells] - [llength [$block getInsts]]}] removed, $dead_nets nets left empty, [dict size $touched] nets touched"

# PLACEMENT
# Only the new cells move: every other cell is locked while they are legalized.
set fill_removed [clear_fill 2.0]
set held {}
set is_new {}
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "place: [llength $new_cells] new cells legalized, $fill_removed fill cells cleared, [llength $held] cells held"
global_connect

# ROUTE
# Nets of moved pins lose their wires; repairs may buffer new nets and resize
# only new cells, since the others are marked dont_touch meanwhile.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 8_eco_global_route

proc hold_others {flag} {
  global block new_cells
  foreach inst [$block getInsts] {
    $inst setDoNotTouch $flag
  }
  foreach inst $new_cells {
    $inst setDoNotTouch 0
  }
}

proc repair_round {} {
  global block new_cells
  hold_others 1
  global_route -start_incremental
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  foreach inst $new_cells {
    dict unset before [$inst getName]
  }
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 5
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  hold_others 0
  return [expr {[llength [$block getInsts]] - [dict size $before] - [llength $new_cells]}]
}
set repair_cells [repair_round]
puts "hold: $repair_cells cells added by repair on the global routes"

detailed_route -output_drc $build/reports/8_eco_drc.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco.spef
read_spef -corner ss $build/8_eco.spef
read_spef -corner ff $build/8_eco.spef
report_stage 8_eco_routed

# SECOND ROUND
# Only if the routed layout still misses: repair on the extracted wires and
# route the repaired nets again.
if {[sta::worst_slack -min] < 0 || [sta::worst_slack -max] < 0} {
  set repair_cells [repair_round]
  puts "hold: $repair_cells cells added by repair on the routed layout"
  detailed_route -output_drc $build/reports/8_eco_drc2.rpt
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/8_eco.spef
  read_spef -corner ss $build/8_eco.spef
  read_spef -corner ff $build/8_eco.spef
  report_stage 8_eco_repaired
}
file copy -force $build/8_eco.spef $build/7_final.spef

# FILL
filler_placement {DECAP* FILLER*}
global_connect
check_placement

# HAND-OFF VIEWS
write_verilog $build/7_final.v
write_sdc $build/7_final.sdc
save_stage 7_final
puts "eco: [llength [$block getInsts]] cells in $build/7_final.odb"
