# Fabric power grid

source $::env(FABRIC_DIR)/geometry.tcl

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid up to M6. The M9 straps under the bumps are
# the block's supply pins, so that its abstract shows where bumps land.
define_pdn_grid -name fabric -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid fabric -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid fabric -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid fabric -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid fabric -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# Lay M7 over the whole die
#
# One VDD and one VSS strap fall into every 24th of the tile column pitch
# (4.626 um at W = 80), so each channel and strip between the tiles is reached
# by both supplies, and one pair straddles each tile's centre line 0.5 um to
# either side. The top's analysis draws a tile's current at the middle of each
# of its M6 pin straps, and the M6 from there to the nearest M7 strap of the
# supply took a third of the top's drop at a 5.4 um pitch. A speed grade may
# set FABRIC_M7_DIVISION to lay the pairs closer.
set m7_division 24
if { [info exists ::env(FABRIC_M7_DIVISION)] } {
  set m7_division $::env(FABRIC_M7_DIVISION)
}
set column_pitch [expr { [lindex $fabric_geometry(column_x) 1] - [lindex $fabric_geometry(column_x) 0] }]
if { $column_pitch % $m7_division != 0 } {
  error "The tile column pitch of [fabric_um $column_pitch] um is no multiple of $m7_division database units."
}
set m7_pitch [expr { $column_pitch / $m7_division }]
set m7_vdd [expr { ([lindex $fabric_geometry(column_x) 0] + $fabric_geometry(tile_w) / 2 - [fabric_dbu 0.5]) % $m7_pitch }]
add_pdn_stripe -grid fabric -layer M7 -width 0.544 -spacing 0.456 -pitch [fabric_um $m7_pitch] -offset [fabric_um $m7_vdd]

# Lay M8 and M9 for the bumps
#
# M9 straps come in pairs every 10 um, VDD 2.5 um west of each bump column
# and VSS 2.5 um east of it, so every 16 um pad covers two straps of its own
# supply whichever net it carries. The current runs from the tiles' centres
# along M8 to the straps under the pads, and M8 carried about two thirds of
# the top's drop once M9 was 3.2 um wide. Both layers are therefore as full
# as the kit allows: M8 at its 2 um maximum width and M9 just under the
# deck's 4 um, each with the 1 um spacing of wide wires.
set pair_pitch [fabric_dbu 10.0]
set vdd_centre [expr { ($fabric_geometry(bump_x) - [fabric_dbu 2.5]) % $pair_pitch }]
set m9_offset [fabric_um $vdd_centre]
add_pdn_stripe -grid fabric -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid fabric -layer M9 -width 3.9 -spacing 1.1 -pitch 10.0 -offset $m9_offset

# Add the vias
#
# The cut pitches on V6 and V8 keep pdngen's via arrays within the kit's cut
# spacing, which its default arrays break above M6.
add_pdn_connect -grid fabric -layers {M1 M2}
add_pdn_connect -grid fabric -layers {M2 M5}
add_pdn_connect -grid fabric -layers {M5 M6}
add_pdn_connect -grid fabric -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid fabric -layers {M7 M8}
add_pdn_connect -grid fabric -layers {M8 M9} -cut_pitch 0.114

# Join M7 to the tiles' M6 supply pins
define_pdn_grid -name tile -macro -cells [list [$fabric_geometry(tile_master) getName]] \
  -voltage_domains CORE -halo {1.0 1.0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
