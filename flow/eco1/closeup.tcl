# ECO 1 close-up of the register port

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(FABRIC_TILE_VIEWS)/efpga_tile.lef
read_def $::env(ECO1_DEF)

# Light every new cell, and frame the register port with the patch's cells
set block [ord::get_db_block]
set names [split [string trim [read [set handle [open $::env(ECO1_CELLS)]]]] "\n"]
close $handle
foreach name $names {
  if {[$block findInst $name] eq "NULL"} {
    error "ECO 1 close-up: no instance $name"
  }
  gui::highlight_inst $name 0
}
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_register_port\.|u_first_drop\.|eco1_)} [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin [ord::microns_to_dbu 3.0]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {ord::dbu_to_microns $value}]
puts "ECO 1 close-up: [llength $names] new cells lit, ([join $area {, }]) um shown"

# Show the cells and signal wires without the supply grid
save_image -area $area -resolution 0.02 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(ECO1_IMAGE)
