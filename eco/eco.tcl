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
  if {[$block findNet $name] ne "NULL" || [odb::dbNet_create $block $name] eq "NULL"} {
    error "eco: net $name exists already"
  }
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
# Only the new cells move: every other cell is held FIRM while they are
# legalized, and any that moved all the same is reported.
proc hold_placement {cells} {
  set held {}
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held [list $inst [$inst getLocation]]
    }
  }
  return $held
}

proc release_placement {held} {
  set moved 0
  foreach entry $held {
    lassign $entry inst location
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location} {
      puts "place: held cell [$inst getName] moved from $location to [$inst getLocation]"
      incr moved
    }
  }
  return $moved
}

set fill_removed [clear_fill 2.0]
set is_new {}
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set old_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]]} {
    lappend old_cells $inst
  }
}
set held [hold_placement $old_cells]
detailed_placement
set moved [release_placement $held]
puts "place: [llength $new_cells] new cells legalized, $fill_removed fill cells cleared, [llength $held] cells held, $moved of them moved"
global_connect

# ROUTE
# Nets of moved pins lose their wires and are routed again.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/8_eco_drc.rpt

proc extract_and_report {stage} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/8_eco.spef
  read_spef -corner ss $build/8_eco.spef
  read_spef -corner ff $build/8_eco.spef
  report_stage $stage
}
extract_and_report 8_eco_routed

# REPAIR
# On the extracted wires. Repairs may buffer only the nets that the patch
# touched and resize only new cells: every other cell and net is marked
# dont_touch meanwhile, so no 1.0 path changes. Slew is repaired after timing
# as well, since an upsized new cell can load a weak 1.0 driver.
proc hold_others {flag} {
  global block new_cells touched
  foreach inst [$block getInsts] {
    $inst setDoNotTouch $flag
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch [expr {$flag && ![dict exists $touched [$net getName]]}]
  }
  foreach inst $new_cells {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
    }
  }
}

hold_others 1
set before [llength [$block getInsts]]
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -setup_margin 25 -repair_tns 100
repair_timing -hold -hold_margin 5
repair_design -slew_margin 25 -cap_margin 20
set held [hold_placement $old_cells]
detailed_placement
set moved [release_placement $held]
global_route -end_incremental
hold_others 0
puts "hold: [expr {[llength [$block getInsts]] - $before}] cells added by repair, $moved held cells moved"
detailed_route -output_drc $build/reports/8_eco_drc_repaired.rpt
extract_and_report 8_eco_repaired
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
