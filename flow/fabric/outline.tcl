# Fabric outline

source $::env(FABRIC_DIR)/geometry.tcl

# Bar the platform's unwanted cells before the flow's floorplan repair, to
# which the flow does not apply DONT_USE_CELLS itself
set_dont_use $::env(DONT_USE_CELLS)

# Set the die and core from the tile size
set outline [list 0 0 [fabric_um $fabric_geometry(die_w)] [fabric_um $fabric_geometry(die_h)]]
set ::env(DIE_AREA) $outline
set ::env(CORE_AREA) $outline
puts "Fabric: die and core area $outline"
