source [file dirname [info script]]/setup.tcl

read_verilog $build/1_synth.v
link_design ipc
load_timing

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OUTLINE
# From the first synthesized netlist: 12,910 um2 of cells and macros at 54% of
# the core, 1.6:1, rounded to 3,622 sites and 453 rows, with a margin of four
# rows.
set die_box {0 0 197.748 124.47}
set core_box {1.08 1.08 196.668 123.39}
initialize_floorplan -site asap7sc7p5t -die_area $die_box -core_area $core_box
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2 and macros %.0f um2 fill %.1f%% of it" \
  $die_x1 $die_y1 [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# MACRO ROW
# Every SRAM has its pins on the left edge (M4). Pairs face each other across a
# shared channel: the west macro of a pair is mirrored (MY), the east one is not.
# Backs abut with a small gap. West group: assignment data, tags, the four
# event-state macros next to the notification pins; east group: the
# descriptor halves stacked, then the backlog.
proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro inside $wrapper"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# A facing pair sends 200 to 270 nets north through its channel on M3, M5
# and M7, 64 tracks a micron together; at half of them that is 6 to 8 um.
# Backs and stacked macros keep four rows apart. The window between the
# groups carries the notification and memory nets to the south pins.
set channel 7.02                ;# 130 sites
set back_gap 1.08               ;# 4 rows
set centre_window 10.8          ;# 200 sites

# Each entry: wrappers stacked bottom-up in one column, orientation, space
# after it. u_vpb is mirrored, so the space after it is its pin channel.
set west_group [list \
  {u_asn_data3} MY $channel \
  {u_asn_data2} R0 $back_gap \
  {u_asn_data1} MY $channel \
  {u_asn_data0} R0 $back_gap \
  {u_asn_tag} MY $channel \
  {u_es0} R0 $back_gap \
  {u_es1} MY $channel \
  {u_es2} R0 $back_gap \
  {u_es3} MY $centre_window]
set east_group [list \
  {u_qd1 u_qd0} R0 $back_gap \
  {u_vpb} MY $channel]

proc column_width {wrappers} {
  set width 0
  foreach wrapper $wrappers {
    set width [expr {max($width, [lindex [macro_size [find_macro $wrapper]] 0])}]
  }
  return $width
}

set row_width 0
foreach {wrappers orientation space} [concat $west_group $east_group] {
  set row_width [expr {$row_width + [column_width $wrappers] + $space}]
}
set east_on_edge [expr {$row_width > $core_x1 - $core_x0}]
puts [format "macro row: %.2f um of %.2f um, east group %s" $row_width [expr {$core_x1 - $core_x0}] [expr {$east_on_edge ? "on the east edge" : "in the row"}]]

# Stacked macros keep a gap, since pins run up to their top and bottom edges.
proc place_column {wrappers orientation x y} {
  global back_gap
  foreach wrapper $wrappers {
    set inst [find_macro $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set y [expr {$y + [lindex [macro_size $inst] 1] + $back_gap}]
  }
}

set x $core_x0
foreach {wrappers orientation space} $west_group {
  place_column $wrappers $orientation $x $core_y0
  set x [expr {$x + [column_width $wrappers] + $space}]
}
set centre_x [expr {$x - $centre_window / 2}]
if {$east_on_edge} {
  # The row is too long for the outline: the east group stands at the east
  # edge above the row as one facing pair, descriptors mirrored to the west of
  # a shared channel, backlog against the edge.
  set row_top [expr {$core_y0 + 42.0 + $channel}]
  set descriptors [lindex $east_group 0]
  set backlog [lindex $east_group 3]
  set x [expr {$core_x1 - [column_width $backlog]}]
  place_column $backlog R0 $x $row_top
  set x [expr {$x - $channel - [column_width $descriptors]}]
  place_column $descriptors MY $x $row_top
} else {
  foreach {wrappers orientation space} $east_group {
    place_column $wrappers $orientation $x $core_y0
    set x [expr {$x + [column_width $wrappers] + $space}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# PINS
# Pins are spread evenly over a span of one edge, on the tracks of their layer.
proc track_near {layer_name axis position} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [expr {round($position * $dbu)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  expr {$best / double($dbu)}
}

proc place_span {ports edge layers from to} {
  global die_x1 die_y1
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list [track_near $layer x $along] $die_y1] }
      south { set location [list [track_near $layer x $along] 0] }
      west { set location [list 0 [track_near $layer y $along]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

# North: exception lines across the whole edge in thread order, three a
# thread; the thread management port in the middle third on M7.
set threads [llength [get_ports exc_hv*]]
set exception_ports {}
for {set thread 0} {$thread < $threads} {incr thread} {
  lappend exception_ports "exc_hv\[$thread\]" "exc_os\[$thread\]" "exc_usr\[$thread\]"
}
place_span $exception_ports north M5 $core_x0 $core_x1
set third [expr {($core_x1 - $core_x0) / 3}]
place_span [concat [port_names tm_req_*] [port_names tm_rsp_*]] north M7 [expr {$core_x0 + $third}] [expr {$core_x1 - $third}]

# South: notification and memory pins between the macro groups, reaching over
# the macros on M5 and M7 where the window is too narrow for them.
set south_ports [concat [port_names ntf_*] [port_names mem_req_*] [port_names mem_rsp_*]]
set south_span [expr {[llength $south_ports] * 0.2}]
set south_from [expr {max($core_x0, $centre_x - $south_span / 2)}]
place_span $south_ports south {M5 M7} $south_from [expr {$south_from + $south_span}]

# West, above the macro row: APB at the top, then clocks and resets, TAP and scan.
set west_ports [concat [port_names apb_*] {pclk presetn clk rst_n tck trst_n} [port_names tap_*] {test_mode scan_en} [port_names scan_in*] [port_names scan_out*]]
set west_bottom [expr {$core_y0 + 42.0 + $channel}]
place_span [lreverse $west_ports] west {M4 M6} $west_bottom $core_y1

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 2 -halo_width_y 2

# KEEP-OUTS
# Soft blockages keep the placer's logic out of the channels in front of the
# macro pins; repair may still put hold and input buffers there.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {$x0 + round($channel * $dbu)}]
  } else {
    set x1 [$box xMin]
    set x0 [expr {$x1 - round($channel * $dbu)}]
  }
  set x0 [expr {max($x0, [$core xMin])}]
  if {$x1 > $x0} {
    set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $blockage setSoft
  }
}

# SYNCHRONIZERS
# Synthesis maps every register to RVT. The synchronizer stages take their LVT
# twins, which resolve a metastable state faster.
keep_synchronizers_lvt

source [file dirname [info script]]/../scan_swap.tcl

save_stage 2_floorplan
