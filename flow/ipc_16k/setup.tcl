set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_128x64}

# CORNERS
# Setup at SS (0.63 V, 100 C) and hold at SS and FF. The SRAM views are typical
# only and serve both corners.
# Hand-off timing views are written in a session of one corner (VIEW_CORNER).
set corners {ss SS ff FF}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER) [string toupper $::env(VIEW_CORNER)]]
}
define_corners {*}[dict keys $corners]
set families {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
foreach {corner kit_corner} $corners {
  foreach vt {LVT RVT SLVT} {
    foreach family $families {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $kit_corner]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# LAYOUT VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Cells that stay out of every repair: sub-x1 drives, which crowd the pins, the
# x4 flops without a scan twin, latches, the clock gates outside the RTL and
# every SLVT cell, which leaks 5.4 times its LVT twin at SS. Registers may go
# from RVT to LVT where a path needs it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DH* DL* ICG* *_ASAP7_75t_SL}

proc load_design {stage} {
  global build platform
  read_db $build/$stage.odb
}

proc load_timing {} {
  global platform sdc_messages
  utl::redirectStringBegin
  read_sdc constraints/ipc_16k/ipc_16k_func.sdc
  set sdc_messages [utl::redirectStringEnd]
  puts -nonewline $sdc_messages
  source $platform/setRC.tcl
  # The kit gives M8 and M9 no resistance; values from its extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
}

# Shift paths need hold repair too, so from the clock tree on the flow lets the
# scan enable switch; sign-off holds it by case analysis in each mode. It
# changes only between shift and capture at the 100 MHz shift clock and
# reaches three domains, so its paths are bounded to a shift period. A core
# period, as at 850 MHz, made its tree to 9,000 scan pins the worst paths of
# every repair.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_max_delay -ignore_clock_latency -from [get_ports scan_en] 10000
}

# Repair takes RVT twins of the reset synchronizers' flops to pad hold, which
# lengthens their resolution. After every repair the synchronizer stages go
# back to LVT, a twin of the same footprint.
proc keep_synchronizers_lvt {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {\.stage[12]} [$inst getName]]} continue
    if {[regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] _ASAP7_75t_L lvt_name]} {
      $inst swapMaster [[ord::get_db] findMaster $lvt_name]
      incr count
    }
  }
  puts "synchronizers: $count stages set to LVT"
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
}

proc report_stage {stage} {
  global build
  set report $build/reports/$stage.txt
  file mkdir [file dirname $report]
  report_worst_slack -max -digits 1 > $report
  report_tns -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  report_design_area >> $report
  puts "$stage: setup [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}
