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
set block [ord::get_db_block]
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
