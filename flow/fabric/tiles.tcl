# Tile placement

source $::env(FABRIC_DIR)/geometry.tcl

# Place the upper row in R0 and the lower row in MX, south edges facing the spine
dict for { region inst } $fabric_geometry(tiles) {
  lassign [fabric_tile_origin $region] x y orientation
  place_macro -macro_name [$inst getName] -location [list [fabric_um $x] [fabric_um $y]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Fabric: %s region %d at %.3f %.3f %.3f %.3f %s" [$inst getName] $region \
    [fabric_um [$box xMin]] [fabric_um [$box yMin]] [fabric_um [$box xMax]] [fabric_um [$box yMax]] \
    [$inst getOrient]]
}

# Measure the channels as placed
proc fabric_tile_box { region } {
  return [[dict get $::fabric_geometry(tiles) $region] getBBox]
}
set channels {}
for { set column 0 } { $column < 3 } { incr column } {
  foreach row {0 4} {
    set west [fabric_tile_box [expr { $row + $column }]]
    set east [fabric_tile_box [expr { $row + $column + 1 }]]
    lappend channels "between regions [expr { $row + $column }] and [expr { $row + $column + 1 }]" \
      [expr { [$east xMin] - [$west xMax] }]
  }
}
for { set column 0 } { $column < 4 } { incr column } {
  set width [expr { [[fabric_tile_box $column] yMin] - [[fabric_tile_box [expr { $column + 4 }]] yMax] }]
  lappend channels "of the spine under column $column" $width
}
foreach { name width } $channels {
  puts [format "Fabric: channel %s %.3f um" $name [fabric_um $width]]
  if { $width > $fabric_geometry(channel_max) } {
    error [format "Channel %s is %.3f um, over %.3f um." $name [fabric_um $width] [fabric_um $fabric_geometry(channel_max)]]
  }
}
