set platform $env(FLOW_HOME)/platforms/asap7
set snapshot $env(CHECK_SNAPSHOT)
set corner $env(CHECK_CORNER)

# CELL LIBRARIES OF THE CORNER
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach path [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib*] {
      read_liberty $path
    }
  }
}

# The SRAMs have a typical view only, which is read at every corner.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach library [get_libs *] {
  puts "library [get_name $library]"
}

# FINAL NETLIST
read_verilog $snapshot/7_final.v
link_design ipc
# The grade's checks name its own functional constraints.
set mode_sdc [expr {[info exists ::env(CHECK_MODE_SDC)] ? $::env(CHECK_MODE_SDC) : "constraints/ipc_func.sdc"}]
read_sdc $snapshot/src/$mode_sdc
set_propagated_clock [all_clocks]
read_spef $snapshot/7_final.spef

# ACTIVITY
read_vcd -scope $env(CHECK_SCOPE) $env(CHECK_ACTIVITY)
report_activity_annotation
report_power -digits 6
report_power -instances [get_cells *] -digits 6 > $env(CHECK_INSTANCES)
