set platform $env(FLOW_HOME)/platforms/asap7
set snapshot $env(CHECK_SNAPSHOT)
set corner $env(CHECK_CORNER)

# LIBRARIES OF THE CORNER
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach path [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib*] {
      read_liberty $path
    }
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# FINAL NETLIST
read_verilog $snapshot/7_final.v
link_design ipc
# The grade's checks name its own functional constraints.
set mode_sdc [expr {[info exists ::env(CHECK_MODE_SDC)] ? $::env(CHECK_MODE_SDC) : "constraints/ipc_func.sdc"}]
read_sdc $snapshot/src/$mode_sdc
set_propagated_clock [all_clocks]
read_spef $snapshot/7_final.spef

# ARRIVALS
# The late rising arrival at each clock pin, in ps, from report_arrival's
# "(clock ^) r early:late" line.
set out [open $env(CHECK_OUT) w]
set pins [open $env(CHECK_PINS)]
while {[gets $pins line] >= 0} {
  lassign $line root name
  set pin [get_pins -quiet $name]
  set late none
  if {$pin ne ""} {
    with_output_to_variable report [list report_arrival -digits 3 $pin]
    if {[regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $report -> late]} {
      set late [expr {$late}]
    }
  }
  puts $out "$root $name $late"
}
close $pins
close $out
