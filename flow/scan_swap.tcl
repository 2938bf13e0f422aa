# SCAN FLOPS
# Each plain flop becomes the scan flop of the same edge and drive, with the
# same name and place. Shift enable comes from scan_en; the scan input is tied
# to the flop's own output until the chains are stitched after placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} continue
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]
  if {$status ne "NONE"} {
    $scan_flop setLocation $x $y
    $scan_flop setOrient $orientation
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
