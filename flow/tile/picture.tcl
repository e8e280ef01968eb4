# Tile picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Draw the placed tile, or the stage that PICTURE_DEF and PICTURE_PNG name
set def build/tile/results/asap7/efpga_tile/base/3_place.def
set picture build/tile/tile_placed.png
if {[info exists ::env(PICTURE_DEF)]} {
  set def $::env(PICTURE_DEF)
  set picture $::env(PICTURE_PNG)
}
read_def $def

# Colour the four columns and the switch network, leave out the grid, and
# draw about 560 pixels across
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set ::picture_resolution [expr {$width / 560.0}]
set ::picture $picture
gui::show {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(g_cluster|u_shadow_plane\.g_column|u_live_plane\.g_column)\[(\d)\]} $name -> - column]} {
      gui::highlight_inst [$inst getName] $column
    } elseif {[string match u_switch_network.* $name]} {
      gui::highlight_inst [$inst getName] 4
    }
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution $::picture_resolution $::picture
} false
