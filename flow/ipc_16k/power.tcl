source [file dirname [info script]]/setup.tcl
load_design 2_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1/M2 rails follow the rows. M5 and M6 straps carry the rails up over the
# core and the macros, whose supply pins are M4 stripes. M7 joins them to the
# M8/M9 mesh that takes the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 1.0

# Bumps stand on a 50 um grid, VDD and VSS alternating, from (20, 10) um of
# the die's lower-left corner; the grid does not move with small changes of
# the outline, so the sign-off feed points stay on it. Each bump column and
# row gets a VDD/VSS pair of straps 6 um apart under its pad, and three more
# pairs stand between bumps. M8 and M9 are thin (0.4 ohm a square), so their
# straps take the layers' widest 2 um; at 1.6 um and half as many, the drop
# was 3.2%.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set bump_pitch 50.0
set bump_x0 20.0
set bump_y0 10.0
set pair_pitch [expr {$bump_pitch / 4}]
set strap_width 2.0
set pair_distance 6.0
set strap_spacing [expr {$pair_distance - $strap_width}]
set m9_offset [expr {fmod($bump_x0 - [$core xMin] / double($dbu), $pair_pitch) - $pair_distance / 2}]
set m8_offset [expr {fmod($bump_y0 - [$core yMin] / double($dbu), $pair_pitch) - $pair_distance / 2}]
if {$m9_offset < 0} {
  set m9_offset [expr {$m9_offset + $pair_pitch}]
}
if {$m8_offset < 0} {
  set m8_offset [expr {$m8_offset + $pair_pitch}]
}
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $pair_pitch -offset $m8_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $pair_pitch -offset $m9_offset -extend_to_core_ring

# The checkerboard puts a VSS bump over the descriptor stack at the east end
# of the macro row, and the nearest VDD bumps stand 47 um away, so VDD dropped
# 2.72% there with the pairs alone. One more VDD strap stands in the middle of
# the 4.5 um gap between pairs on both layers. At 0.96 um it stays in the
# narrow width class, so the router of the grid keeps it; straps of 1.2 um and
# more, or two in one gap, were left out. M8 and M9 carry no signals.
set gap_width 0.96
set gap_centre [expr {($strap_width + $strap_spacing + $pair_pitch) / 2}]
add_pdn_stripe -grid core -layer M8 -nets VDD -width $gap_width -spacing 0 -pitch $pair_pitch -offset [expr {fmod($m8_offset + $gap_centre, $pair_pitch)}] -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -nets VDD -width $gap_width -spacing 0 -pitch $pair_pitch -offset [expr {fmod($m9_offset + $gap_centre, $pair_pitch)}] -extend_to_core_ring

# Via arrays: M6-M7 and M8-M9 cuts at the pitches the layout rules need.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The core's M5 straps cross the macros and drop onto their M4 supply stripes.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
puts [format "bumps: first column at %.2f um, first row at %.2f um, pitch %.0f um" $bump_x0 $bump_y0 $bump_pitch]

save_stage 3_power
