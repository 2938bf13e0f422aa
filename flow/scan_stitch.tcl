# SCAN CHAINS
# Sixteen chains: 0 to 13 on clk, 14 on pclk, 15 on tck, so that no chain
# mixes clocks. Each clock's scan flops are cut into chains of equal length by
# place, west to east, and each chain runs up and down in bands of rows. A
# synchronizer's first stage is always followed by its second stage, so that
# it feeds nothing else. A falling-edge flop goes second in its chain: at the
# head or the tail its port would have half a cycle less than the port budget,
# and behind a rising-edge flop it takes that flop's bit half a cycle later,
# so it adds no stage to the shift. Every SDFH/SDFL has only a QN output, so
# the data inverts at every stage.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Flops by clock; a synchronizer pair travels as one entry.
set chains_of {clk 14 pclk 1 tck 1}
set entries [dict create clk {} pclk {} tck {}]
set second_stage {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {\.stage1(\\?\[[0-9]+\\?\])?\$} $name]} {
    regsub {\.stage1} $name {.stage2} partner
    dict set second_stage $partner $name
  }
}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[dict exists $second_stage $name]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $entries $source]} {
    error "scan: $name is clocked from '$source', which no chain serves"
  }
  set members [list $inst]
  foreach {partner first} $second_stage {
    if {$first eq $name} {
      lappend members [$block findInst $partner]
    }
  }
  lassign [$inst getLocation] x y
  set falling [string match SDFL* [[$inst getMaster] getName]]
  dict lappend entries $source [list $falling $x $y $members]
  incr flop_count [llength $members]
}

set band [expr {round(10.0 * $dbu)}]
set chain 0
set description {}
foreach {clock count} $chains_of {
  set sorted [lsort -integer -index 1 [dict get $entries $clock]]
  set total [llength $sorted]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    # Bands of rows, alternating direction.
    set keyed {}
    set falling_flops {}
    foreach entry [lrange $sorted $first $last] {
      lassign $entry falling x y members
      if {$falling} {
        lappend falling_flops {*}$members
        continue
      }
      set row_band [expr {$y / $band}]
      set along [expr {$row_band % 2 ? -$x : $x}]
      lappend keyed [list $row_band $along $members]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order {*}[lindex $entry 2]
    }
    set order [linsert $order 1 {*}$falling_flops]

    # Stitch: scan_in, every flop in order, scan_out.
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    # The RTL ties the scan outputs low: the tie or port buffer left without a
    # load goes, and so does its net.
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set driver [[lindex [$old getITerms] 0] getInst]
      if {[regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    $port connect $previous
    lappend description [list $chain $clock [llength $order] [lmap inst $order {$inst getName}]]
    incr chain
  }
}

set chain_file [open $build/scan_chains.txt w]
foreach entry $description {
  lassign $entry index clock length names
  puts $chain_file "chain $index clock $clock length $length inverting"
  foreach name $names {
    set master_name [[[$block findInst $name] getMaster] getName]
    set edge [expr {[string match SDFL* $master_name] ? "falling" : "rising"}]
    puts $chain_file "  $edge $name"
  }
}
close $chain_file
puts "scan: $flop_count flops in [llength $description] chains, longest [tcl::mathfunc::max {*}[lmap entry $description {lindex $entry 2}]]"
