# Fabric placement regions

source $::env(FABRIC_DIR)/geometry.tcl

# Units and their areas, by instance name in the top module
#
# west: controller strip; column: the spine under the unit's own region;
# north: user I/O strip. The head register of the spine sits in the west
# strip, at the west end of the spine.
set fabric_units {
  u_cfg_reset_sync     west
  u_fabric_reset_sync  west
  u_ingest             west
  u_decode             west
  u_head               west
  u_register_port      west
  u_swap_control       west
  u_sequencer_*        column
  u_region_id_*        column
  u_user_io            north
}

# Regions act as fences: the placer keeps every other cell out of them, the
# port and repair buffers included. Each region therefore leaves free rows
# beside the pins and along the spine, where those buffers can go. The
# regions hold through global placement only, and global_placed.tcl
# releases them for the repairs that follow.
set halo [fabric_dbu 1.0]
set port_band [fabric_dbu 4.0]
set die [$fabric_block getDieArea]
set tile_boxes {}
dict for { region inst } $fabric_geometry(tiles) {
  dict set tile_boxes $region [$inst getBBox]
}

# Find the units' cells
set members {}
foreach inst [$fabric_block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set unit [lindex [split [$inst getName] /.] 0]
  foreach { pattern area } $fabric_units {
    if { ![string match $pattern $unit] } {
      continue
    }
    if { $area == "column" } {
      if { ![regexp {(\d+)$} $unit -> region] } {
        error "Unit $unit carries no region number."
      }
      set area column[expr { $region % 4 }]
    }
    dict lappend members $area $inst
    break
  }
}

# Give each cell that synthesis moved out of the units to the area of the
# units it is wired to, over nets of up to 16 pins, one ring of neighbours
# a pass. The rest, in the controller's cones, stay in the west strip.
set area_of [dict create]
dict for { area insts } $members {
  foreach inst $insts {
    dict set area_of $inst $area
  }
}
set loose {}
foreach inst [$fabric_block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" || [dict exists $area_of $inst] } {
    continue
  }
  lappend loose $inst
}
set moved_out [llength $loose]
while { [llength $loose] } {
  set placed {}
  set left {}
  foreach inst $loose {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 16 } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour != $inst && [dict exists $area_of $neighbour] } {
          dict incr votes [dict get $area_of $neighbour]
        }
      }
    }
    if { [dict size $votes] } {
      lappend placed $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    } else {
      lappend left $inst
    }
  }
  if { ![llength $placed] } {
    foreach inst $left {
      lappend placed $inst west
    }
    set left {}
  }
  foreach { inst area } $placed {
    dict set area_of $inst $area
    dict lappend members $area $inst
  }
  set loose $left
}
puts "Fabric: $moved_out cells outside the units given to the areas of their neighbours"

# Set the west strip clear of its port band and of the tiles' halo
set west_x1 [expr { [[dict get $tile_boxes 0] xMin] - $halo }]
set areas [dict create]
dict set areas west [list [expr { [$die xMin] + $port_band }] [$die yMin] $west_x1 [$die yMax]]

# Set the north strip over the tiles, clear of the port band at the edge
set north_y0 [expr { [[dict get $tile_boxes 0] yMax] + $halo }]
set north_y1 [expr { [$die yMax] - $port_band / 2 }]
dict set areas north [list $west_x1 $north_y0 [$die xMax] $north_y1]

# Centre each column's box on its tiles' swap strobes, sized for its cells
# at a density of 0.3 and never under 10 um, so the rest of the spine stays
# free for the frame bus repeaters
set spine_y0 [expr { [[dict get $tile_boxes 4] yMax] + $halo }]
set spine_y1 [expr { [[dict get $tile_boxes 0] yMin] - $halo }]
for { set column 0 } { $column < 4 } { incr column } {
  set strobes {}
  foreach pin {iso_clamp swap_load flop_init} {
    set box [[[dict get $fabric_geometry(tiles) $column] findITerm $pin] getBBox]
    lappend strobes [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
  set centre [expr { ([tcl::mathfunc::min {*}$strobes] + [tcl::mathfunc::max {*}$strobes]) / 2 }]
  set cell_area 0.0
  foreach inst [dict get $members column$column] {
    set master [$inst getMaster]
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  }
  set width [expr { max([fabric_dbu 10.0], round($cell_area / 0.3 / ($spine_y1 - $spine_y0))) }]
  set tile [dict get $tile_boxes $column]
  set x0 [expr { max([$tile xMin], $centre - $width / 2) }]
  set x1 [expr { min([$tile xMax], $x0 + $width) }]
  dict set areas column$column [list $x0 $spine_y0 $x1 $spine_y1]
}

# Create the regions and put the units' cells into them
dict for { area insts } $members {
  set region [odb::dbRegion_create $fabric_block $area]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[dict get $areas $area]
  foreach inst $insts {
    $region addInst $inst
  }
  lassign [dict get $areas $area] x0 y0 x1 y1
  puts [format "Fabric: region %s at %.3f %.3f %.3f %.3f holds %d cells" $area \
    [fabric_um $x0] [fabric_um $y0] [fabric_um $x1] [fabric_um $y1] [llength $insts]]
}
