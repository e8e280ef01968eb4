# Fabric picture

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(FABRIC_TILE_VIEWS)/efpga_tile.lef
read_def $::env(FABRIC_DEF)

# Show the cells and tiles without the supply grid; cells are drawn only
# from about 0.2 um a pixel, wires at any scale
set resolution 0.2
if {[info exists ::env(FABRIC_IMAGE_RESOLUTION)]} {
  set resolution $::env(FABRIC_IMAGE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(FABRIC_IMAGE)
