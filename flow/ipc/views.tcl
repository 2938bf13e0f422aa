source [file dirname [info script]]/setup.tcl
load_design 7_final
set corner $::env(VIEW_CORNER)
file mkdir $build/views

# The top's own cells drive these ports, so the views are timed from the
# functional constraints without the port drivers, which would count twice.
set functional [open constraints/ipc_func.sdc]
set settings [regsub -all -line {^source .*$} [read $functional] {}]
close $functional
set shared [open constraints/ipc.sdc]
set body [regsub -all -line {^set_driving_cell .*$} [read $shared] {}]
close $shared
set views_sdc [open $build/views/ipc_views.sdc w]
puts $views_sdc "$settings\n$body"
close $views_sdc
set ::clock_tree_built 1
read_sdc $build/views/ipc_views.sdc
set_propagated_clock [all_clocks]
read_spef $build/7_final.spef

write_timing_model -corner $corner -library_name ipc_$corner $build/views/ipc_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/views/ipc.lef
}
