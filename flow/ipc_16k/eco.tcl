source [file dirname [info script]]/setup.tcl
load_design 6_route
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# PARASITICS
# ASAP7 has one set of extraction rules; both corners read the same SPEF.
proc extract_and_read {stage} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$stage.spef
  read_spef -corner ss $build/$stage.spef
  read_spef -corner ff $build/$stage.spef
}
extract_and_read 6_route
report_stage 7_routed

# PORT GATE BALANCE
# The delay buffers in front of the port gates' copies were chosen on
# placement estimates, which price the long trunk wires slower than
# extraction does, so the copies' registers came out 10 to 41 ps after the
# mean arrival. Hold repair on global routes then padded tm_req_data into
# the head and skid registers, and the head registers paid it in setup. On
# the extracted wires, the buffer next to each copy is taken out while that
# brings the copy's registers nearer to 8 ps before the mean arrival, the aim
# of the clock stage. The first buffer, which takes the long tap wire, stays.
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {![get_property [get_property $pin instance] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

set block [ord::get_db_block]
set mean [mean_arrival [register_clock_pins]]
puts [format "port gates: mean clk arrival at the registers %.1f ps" $mean]
set copies {}
foreach inst [$block getInsts] {
  if {[string match u_tm_port.u_*_gate.u_icg* [$inst getName]] && [string match port_gate_delay* [[[[[$inst findITerm CLK] getNet] getFirstOutput] getInst] getName]]} {
    lappend copies [$inst getName]
  }
}
foreach name [lsort $copies] {
  set copy [$block findInst $name]
  set registers {}
  foreach iterm [[[$copy findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend registers [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set arrival [mean_arrival $registers]
  set removed 0
  while 1 {
    set clock_net [[$copy findITerm CLK] getNet]
    set buffer [[$clock_net getFirstOutput] getInst]
    if {![string match port_gate_delay* [$buffer getName]] || [llength [$clock_net getITerms]] != 2} break
    set above [[$buffer findITerm A] getNet]
    set feeder [$above getFirstOutput]
    if {$feeder eq "NULL" || ![string match port_gate_delay* [[$feeder getInst] getName]]} break
    set saving [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    if {abs($arrival - $saving - ($mean - 8)) >= abs($arrival - ($mean - 8))} break
    [$copy findITerm CLK] disconnect
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $clock_net
    [$copy findITerm CLK] connect $above
    set arrival [expr {$arrival - $saving}]
    incr removed
  }
  puts [format "port gates: %s drives %d registers at %.1f ps, %d delay buffers taken out" $name [llength $registers] $arrival $removed]
}

# TIMING ECO
# Hold misses that only the extracted wires show (mostly scan shift paths)
# get delay cells; the new cells are legalized and their nets routed again.
# Sign-off wants 10 ps of setup in every mode, and its timer has read a few
# ps either side of this one, so the repairs after routing aim at 12 ps.
global_route -start_incremental
set_opt_config -close_reachable 1
repair_timing -setup -setup_margin 12 -repair_tns 100
repair_timing -hold -hold_margin 5
keep_synchronizers_lvt

# PORT BUFFERS
# Setup repair may take away the buffer behind an input port. Every input that
# switches must meet a buffer first, so an input whose net reaches anything
# else gets a buffer back beside its pin. scan_en and test_mode are held by
# case analysis and keep their nets, as at placement.
set dbu [$block getDefUnits]
set restored 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {scan_en test_mode}} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  set first_master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [regexp {^BUF} [$first_master getName]]} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin_box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax]) / double($dbu)}]
  set y [expr {min(max([$pin_box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax]) / double($dbu)}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net
  incr restored
  puts "port buffers: [$bterm getName] had lost its buffer"
}
puts "port buffers: $restored restored"
if {$restored} {
  repair_timing -setup -setup_margin 12 -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin 5
  keep_synchronizers_lvt
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/7_route_drc.rpt
extract_and_read 7_final
report_stage 7_eco

# FILL
# Decap and filler cells of every flavour close the rows, since each fills
# beside cells of its own threshold implant.
filler_placement {DECAP* FILLER*}
global_connect
check_placement

# HAND-OFF VIEWS
write_verilog $build/7_final.v
write_sdc $build/7_final.sdc
save_stage 7_final
