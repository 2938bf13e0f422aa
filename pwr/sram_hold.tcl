set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

# FAST CORNER
foreach vt {LVT RVT SLVT} {
  foreach family {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz OA_%s_FF_nldm_211120.lib.gz SEQ_%s_FF_nldm_220123.lib SIMPLE_%s_FF_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $vt]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ROUTED DESIGN
read_verilog $build/7_final.v
link_design ipc
read_spef $build/7_final.spef
set ::clock_tree_built 1

# HOLD INTO THE SRAMS
# The mode's own constraints, then the 10% derate on the SRAM views' setup
# and hold checks that the release's constraints leave out.
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input"]
set sdc $::env(MODE_SDC)
set mode [file rootname [file tail $sdc]]
read_sdc $sdc
set_propagated_clock [all_clocks]
# Path objects do not outlive a second read_sdc, so each slack is taken at once.
proc worst_hold {pins} {
  set path [lindex [find_timing_paths -path_delay min -to $pins] 0]
  if {$path eq ""} {
    return {}
  }
  list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}
set before [worst_hold $sram_inputs]
read_sdc constraints/ipc_950/ipc_950_sram.sdc
set after [worst_hold $sram_inputs]
if {![llength $before] && ![llength $after]} {
  puts "sram hold: $mode at FF, no hold check into the SRAMs is timed in this mode"
} else {
  puts [format "sram hold: %s at FF, worst %.1f ps with the check derate, %.1f ps without, at %s" \
    $mode [lindex $after 0] [lindex $before 0] [lindex $after 1]]
  report_checks -path_delay min -to $sram_inputs -digits 1
}
