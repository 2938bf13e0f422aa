source flow/ipc/routed_timing.tcl
read_constraints constraints/ipc_950/ipc_950_func.sdc
set_propagated_clock [all_clocks]

# RESOLUTION TIME
# The setup slack from each first stage to its second stage is the time that a
# metastable first stage has to resolve beyond the cells' own delays, the
# second stage's setup and the 35 ps setup uncertainty.
set report [open $::env(SYNC_REPORT) w]
set count 0
foreach cell [get_cells *stage2*] {
  set name [get_full_name $cell]
  set data_pin [get_pins -quiet $name/D]
  if {![llength $data_pin]} continue
  set path [lindex [find_timing_paths -path_delay max -to $data_pin] 0]
  if {$path eq ""} {
    error "no timed path into $name"
  }
  set start [get_full_name [get_property $path startpoint]]
  set clock [get_name [get_property $path endpoint_clock]]
  puts $report [format "%-8s %8.1f  %s <- %s" $clock [get_property $path slack] $name $start]
  incr count
}
close $report
if {!$count} {
  error "no synchronizer second stage found"
}
puts "synchronizers: $count second stages timed at [string toupper $view_corner]"
