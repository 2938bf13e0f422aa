# ESTIMATE OF THE 1.4 TIMING ECO
# The stage's edits, made in memory on the 1.3 final database with its
# extracted parasitics, and timed there; nothing is written back but the
# reports. A net that an edit merges keeps the parasitics of its first half
# only, so the estimate prices those nets a little fast.
source [file dirname [info script]]/common.tcl
set removed {}
set touched {}
set deleted {}
set created {}
start_design
set reports $build/reports
file mkdir $reports

report_endpoints "1.3 final" 15 $reports/trial_before.txt
puts "1.3 final: setup [ps [sta::worst_slack -max]] ps, hold [ps [sta::worst_slack -min]] ps"

set hold_before [register_holds]
set legs [tm_req_data_legs]
report_legs "1.3 final" $legs
balance_port_gates
report_legs "port gates balanced" $legs
report_endpoints "port gates balanced" 15 $reports/trial_balanced.txt
puts "port gates balanced: setup [ps [sta::worst_slack -max]] ps, hold [ps [sta::worst_slack -min]] ps"

puts "legs: [llength $legs] register legs of tm_req_data, [llength $ahead_of_fork] hold buffers between a pin and its fork"
set plan [trim_legs $legs]
set out [open $reports/trial_legs.txt w]
puts $out "register\tsetup SS\thold FF\thold buffers\ttaken out\thold lost FF\tsetup gained SS"
set total 0
foreach entry $plan leg $legs {
  lassign $entry pin setup hold taken hold_loss setup_gain
  puts $out [join [list $pin [ps $setup] [ps $hold] [llength [lindex $leg 2]] [llength $taken] [ps $hold_loss] [ps $setup_gain]] \t]
  incr total [llength $taken]
}
close $out
puts "legs: $total hold buffers to take out"

foreach entry $plan {
  foreach name [lindex $entry 3] {
    take_out_buffer [$block findInst $name] "hold buffer on the register leg [lindex $entry 0] of tm_req_data, over the hold that the leg needs"
  }
}
report_endpoints "trimmed" 15 $reports/trial_trimmed.txt
report_legs "trimmed" $legs
puts "trimmed: setup [ps [sta::worst_slack -max]] ps, hold [ps [sta::worst_slack -min]] ps"
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/trial_hold.txt
report_checks -path_delay max -group_path_count 20 -digits 1 -format full_clock_expanded > $reports/trial_setup.txt
set out [open $reports/trial_legs_after.txt w]
foreach leg $legs {
  set pin [lindex $leg 1]
  puts $out [format "%-40s setup %7.1f hold %7.1f" $pin [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
}
close $out
# ENDS THAT THE EDITS TOOK UNDER THE HOLD AIM
set short [hold_drops $hold_before $hold_repair_aim]
set out [open $reports/trial_hold_drops.txt w]
foreach entry $short {
  lassign $entry pin before after setup
  puts $out [format "%-70s hold %6.1f -> %6.1f  setup %7.1f" $pin $before $after $setup]
}
close $out
set added [pad_hold [lmap entry $short {lindex $entry 0}] $hold_repair_aim]
report_endpoints "repaired" 15 $reports/trial_repaired.txt
report_legs "repaired" $legs
puts "repaired: setup [ps [sta::worst_slack -max]] ps, hold [ps [sta::worst_slack -min]] ps, [llength [hold_drops $hold_before $hold_repair_aim]] ends under +$hold_repair_aim ps that were above it"
puts "hold repair: [llength $short] ends under +$hold_repair_aim ps at FF that were above it, [llength $added] hold buffers"
set changed [expr {[dict size $touched] - [dict size $created]}]
puts "estimate: [llength $removed] cells taken out, [llength $added] added, 0 resized"
puts "estimate: nets [dict size $deleted] deleted, $changed changed, [dict size $created] new, [expr {[dict size $deleted] + [dict size $touched]}] in all"
