# gatesyn synthesis of the 16,384-source derivative at the slow corner.
# Words: output folder, thread count, NUM_THREADS, then the RTL files.
lassign $argv out_dir threads num_threads
set rtl_files [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)

# LIBRARIES
# Standard cells first, since the first file sets the units; macros last.
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach family {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_[format $family $vt]
  }
}
set macro_libs {}
foreach macro $::env(MACROS) {
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}
read_liberty {*}$cell_libs {*}$macro_libs

# Scan swaps DFFHQN/DFFLQN for SDFH/SDFL later; the x4 flops have no scan twin.
# Flops come in RVT, since leakage at SS is budgeted; repair takes LVT flops
# where a path needs them. SLVT leaks 5.4 times LVT for a tenth more speed
# and is left out. Clock gates come only from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DH* DL* *DFF*_L *_ASAP7_75t_SL}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# DESIGN
set_thread_count $threads
read_rtl -top ipc -parameter NUM_THREADS=$num_threads {*}$rtl_files
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
read_sdc -read_dir /opt/signoff -read_dir constraints constraints/ipc_16k/ipc_16k_func.sdc

# LEAKAGE
# Low-threshold twins count as larger cells, so that they are taken only
# where a path needs them.
set_layout_estimate -figures {leak_price 0.3}

# BUILD
synthesize -stages $out_dir/stages
report_results
file mkdir $out_dir/reports
report_cell_usage > $out_dir/reports/1_synth_cells.txt
report_design_area > $out_dir/reports/1_synth_area.txt
report_estimate > $out_dir/reports/1_synth_estimate.txt
write_netlist $out_dir/1_synth.v
