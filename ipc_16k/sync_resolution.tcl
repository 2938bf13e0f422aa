source flow/ipc/routed_timing.tcl
set mode $::env(SYNC_MODE)
read_constraints $::env(SYNC_SDC)
set_propagated_clock [all_clocks]

# RESOLUTION TIME
# The setup slack from each first stage to its second stage is the time that a
# metastable first stage has to resolve beyond the cells' own delays, the
# second stage's setup and the setup uncertainty.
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
  set start_pin [get_property $path startpoint]
  set start_cell [get_cells -of_objects $start_pin]
  set start [get_full_name $start_cell]
  if {![string match *stage1* $start]} {
    error "$name is fed from $start, not from a first stage"
  }
  set clock [get_name [get_property $path endpoint_clock]]
  set first_cell [get_property $start_cell ref_name]
  set second_cell [get_property $cell ref_name]
  puts $report [format "%-6s %-5s %8.1f  %s (%s) <- %s (%s)" $mode $clock [get_property $path slack] $name $second_cell $start $first_cell]
  incr count
}
close $report
if {!$count} {
  error "no synchronizer second stage found"
}
puts "synchronizers: $count second stages timed at [string toupper $view_corner] in $mode"
