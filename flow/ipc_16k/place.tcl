source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../ipc/checks.tcl
load_design 3_power
load_timing

# ROUTING LAYERS
# Signals stay on M2 to M7; M8 and M9 carry only supply.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ROOT CLOCK GATES
# Gates that a clock port drives straight are the root gates. They stand in a
# column just inside the core beside their clock pin, so that the whole trunk
# behind each of them stops when its unit idles.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_x [expr {[[$block getCoreArea] xMin] + round(2.16 * $dbu)}]
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_x <= $core_x && $core_x < [[$row getBBox] xMax]} {
    lappend rows [list $row_y [$row getOrient]]
  }
}
set rows [lsort -integer -index 0 $rows]
set gates {}
foreach clock {pclk clk tck} {
  set port [$block findBTerm $clock]
  set count 0
  foreach iterm [[$port getNet] getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
      incr count
    }
  }
  puts "root gates: $count on $clock"
}
set pin_y [[[$block findBTerm clk] getBBox] yMin]
set nearest 0
foreach row $rows {
  if {[lindex $row 0] <= $pin_y} {
    set nearest [lsearch -exact $rows $row]
  }
}
set first [expr {max(0, $nearest - [llength $gates] / 2)}]
foreach gate $gates row [lrange $rows $first [expr {$first + [llength $gates] - 1}]] {
  lassign $row row_y orient
  $gate setOrient $orient
  $gate setLocation $core_x $row_y
  $gate setPlacementStatus FIRM
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
check_constraints
check_macros

source [file dirname [info script]]/../scan_stitch.tcl

# PORT BUFFERS
# Every port that switches meets a buffer first, the scan ports included, so
# this comes after stitching. scan_en and test_mode are held by case analysis
# and keep their nets as they are.
buffer_ports

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
set_opt_config -close_reachable 1
repair_timing -setup -repair_tns 100
keep_synchronizers_lvt
detailed_placement
check_placement
check_supplies
report_stage 4_place
write_verilog $build/4_place.v
save_stage 4_place
