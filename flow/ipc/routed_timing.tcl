set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

# ONE CORNER
# SS unless VIEW_CORNER names FF; the SRAMs have their typical view only.
set view_corner [string toupper [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]]
if {$view_corner ni {SS FF}} {
  error "VIEW_CORNER must be ss or ff"
}
foreach vt {LVT RVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $view_corner]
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

# The constraints are read between two marker lines, so that their messages
# can be told from those of the libraries and the netlist.
proc read_constraints {path} {
  puts "CONSTRAINTS BEGIN $path"
  read_sdc $path
  puts "CONSTRAINTS END"
}

# SLACKS
# The worst setup and hold slack of the design, then of the paths from or to
# each group of ports, grouped by the name before the first underscore.
proc report_slacks {path} {
  set report [open $path w]
  foreach delay {max min} {
    puts $report "all $delay [worst_slack [find_timing_paths -path_delay $delay]]"
  }
  set groups {}
  foreach port [get_ports *] {
    set name [get_name $port]
    if {$name in {clk pclk tck}} continue
    dict lappend groups "[regsub {_.*} $name {}]_[get_property $port direction]" $port
  }
  foreach group [lsort [dict keys $groups]] {
    set side [expr {[string match *_input $group] ? "-from" : "-to"}]
    foreach delay {max min} {
      puts $report "$group $delay [worst_slack [find_timing_paths $side [dict get $groups $group] -path_delay $delay]]"
    }
  }
  close $report
}

# The search gives the worst path of each path group.
proc worst_slack {paths} {
  if {![llength $paths]} {
    return none
  }
  format %.3f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}
