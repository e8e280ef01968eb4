# Tile power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 under every row, straps on M5 and M6. The M5 straps are
# nearly twice the minimum width: at the minimum, the switch-network band
# across the middle of the tile dropped 0.69% at the virus power against
# its 0.6% share, and at this width 0.38%. Most of what remains is in the
# rails between the via stacks, where the band's repeaters drew their
# current, so the M5 straps stand 4.5 um apart rather than 5.4 um.
# The M6 straps are the tile's supply pins. The top's M7 straps land on them
# from above, so nothing of the grid reaches the tile's edge.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_pitch [expr {[info exists ::env(TILE_M5_PITCH)] ? $::env(TILE_M5_PITCH) : 4.5}]
set m5_width [expr {[info exists ::env(TILE_M5_WIDTH)] ? $::env(TILE_M5_WIDTH) : 0.216}]
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Vias down the stack
add_pdn_connect -grid tile -layers {M1 M2}
# TILE_STACK_COLUMNS caps the cut columns of the vias from M2 to M5, whose M3
# pads otherwise span the strap and break seven M3 tracks under it. Two
# columns at 3.0 um left VSS windows above half the drop limit
# (runs/tile-983-grid.rst).
set stack_columns [expr {[info exists ::env(TILE_STACK_COLUMNS)] ? [list -max_columns $::env(TILE_STACK_COLUMNS)] : {}}]
add_pdn_connect -grid tile -layers {M2 M5} {*}$stack_columns
add_pdn_connect -grid tile -layers {M5 M6}
