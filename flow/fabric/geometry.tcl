# Fabric floorplan geometry

# The flow sources its hooks inside procedures, hence the global array
global fabric_geometry

set fabric_db [ord::get_db]
set fabric_block [ord::get_db_block]
set fabric_geometry(dbu) [[$fabric_db getTech] getDbUnitsPerMicron]

proc fabric_um { value } {
  return [expr { double($value) / $::fabric_geometry(dbu) }]
}

proc fabric_dbu { microns } {
  return [expr { round($microns * $::fabric_geometry(dbu)) }]
}

proc fabric_snap_down { value grid } {
  return [expr { ($value / $grid) * $grid }]
}

proc fabric_snap_up { value grid } {
  return [expr { (($value + $grid - 1) / $grid) * $grid }]
}

# Find the tile instances
set fabric_geometry(tiles) {}
foreach inst [$fabric_block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  if { ![regexp {(\d+)\D*$} [$inst getName] -> region] } {
    error "Block [$inst getName] carries no region number."
  }
  dict set fabric_geometry(tiles) $region $inst
  set fabric_geometry(tile_master) $master
}
if { [dict size $fabric_geometry(tiles)] != 8 } {
  error "Expected 8 tile instances, found [dict size $fabric_geometry(tiles)]."
}
set fabric_geometry(tile_w) [$fabric_geometry(tile_master) getWidth]
set fabric_geometry(tile_h) [$fabric_geometry(tile_master) getHeight]

# Read the placement site
foreach lib [$fabric_db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set fabric_geometry(site_w) [$site getWidth]
set fabric_geometry(row_h) [$site getHeight]

# Set strip and channel widths
set fabric_geometry(west) [fabric_snap_down [fabric_dbu 30.0] $fabric_geometry(site_w)]
set fabric_geometry(north) [fabric_snap_up [fabric_dbu 8.0] $fabric_geometry(row_h)]
# Aim the channels one M9 pitch under their 10 um limit, because the macro
# placer moves each tile onto the nearest routing tracks
set fabric_geometry(channel_max) [fabric_dbu 10.0]
set fabric_geometry(channel_aim) [expr { $fabric_geometry(channel_max) - [fabric_dbu 0.08] }]

# Leave room to reach the pins on the outer edges of the array
set fabric_geometry(edge_x) [fabric_snap_up [fabric_dbu 2.0] $fabric_geometry(site_w)]
set fabric_geometry(edge_y) [fabric_snap_up [fabric_dbu 2.0] $fabric_geometry(row_h)]

# Compute column and row origins
set fabric_geometry(column_x) [list $fabric_geometry(west)]
for { set column 1 } { $column < 4 } { incr column } {
  set previous [lindex $fabric_geometry(column_x) end]
  lappend fabric_geometry(column_x) \
    [fabric_snap_down [expr { $previous + $fabric_geometry(tile_w) + $fabric_geometry(channel_aim) }] $fabric_geometry(site_w)]
}
set fabric_geometry(south_y) $fabric_geometry(edge_y)
set fabric_geometry(north_y) \
  [fabric_snap_down [expr { $fabric_geometry(south_y) + $fabric_geometry(tile_h) + $fabric_geometry(channel_aim) }] $fabric_geometry(row_h)]
set fabric_geometry(column_channel) \
  [expr { [lindex $fabric_geometry(column_x) 1] - [lindex $fabric_geometry(column_x) 0] - $fabric_geometry(tile_w) }]
set fabric_geometry(spine_channel) [expr { $fabric_geometry(north_y) - $fabric_geometry(south_y) - $fabric_geometry(tile_h) }]

# Compute the outline
set fabric_geometry(array_x1) [expr { [lindex $fabric_geometry(column_x) 3] + $fabric_geometry(tile_w) }]
set fabric_geometry(array_y1) [expr { $fabric_geometry(north_y) + $fabric_geometry(tile_h) }]
set fabric_geometry(die_w) [fabric_snap_up [expr { $fabric_geometry(array_x1) + $fabric_geometry(edge_x) }] $fabric_geometry(site_w)]
set fabric_geometry(die_h) [fabric_snap_up [expr { $fabric_geometry(array_y1) + $fabric_geometry(north) }] $fabric_geometry(row_h)]

# Region r sits in row r / 4 and column r % 4, the upper row being row 0
proc fabric_tile_origin { region } {
  set x [lindex $::fabric_geometry(column_x) [expr { $region % 4 }]]
  if { $region < 4 } {
    return [list $x $::fabric_geometry(north_y) R0]
  }
  return [list $x $::fabric_geometry(south_y) MX]
}

# Choose the bump grid
#
# Bumps sit on a 50 um grid over the whole die, VDD where the row and column
# numbers add up to an even number and VSS elsewhere. The offset is searched
# in 1 um steps for the most tiles that carry a pad of each supply, then for
# the most pads over tiles, then for the widest clearance between those pads
# and the tile edges.
set fabric_geometry(bump_pitch) [fabric_dbu 50.0]
set fabric_geometry(bump_pad) [fabric_dbu 16.0]
# Keep pads 10 um inside the south and north edges. An M9 strap ends at the
# last M8 strap of its own net, up to one M8 pitch inside the die, and a pad
# nearer the edge would overhang the end of its straps.
set fabric_geometry(bump_edge) [fabric_dbu 10.0]

proc fabric_bumps { offset_x offset_y } {
  set half [expr { $::fabric_geometry(bump_pad) / 2 }]
  set bumps {}
  for { set row 0 } { 1 } { incr row } {
    set y [expr { $offset_y + $row * $::fabric_geometry(bump_pitch) }]
    if { $y + $half + $::fabric_geometry(bump_edge) > $::fabric_geometry(die_h) } {
      break
    }
    for { set column 0 } { 1 } { incr column } {
      set x [expr { $offset_x + $column * $::fabric_geometry(bump_pitch) }]
      if { $x + $half > $::fabric_geometry(die_w) } {
        break
      }
      set net [expr { ($row + $column) % 2 == 0 ? "VDD" : "VSS" }]
      lappend bumps [list $row $column $x $y $net]
    }
  }
  return $bumps
}

proc fabric_bump_tile { x y } {
  set half [expr { $::fabric_geometry(bump_pad) / 2 }]
  set best -1
  set best_clearance 0
  dict for { region inst } $::fabric_geometry(tiles) {
    lassign [fabric_tile_origin $region] tile_x tile_y
    if { [$inst isPlaced] } {
      set tile_x [[$inst getBBox] xMin]
      set tile_y [[$inst getBBox] yMin]
    }
    set clearance [expr { min($x - $half - $tile_x, $tile_x + $::fabric_geometry(tile_w) - $x - $half,
                              $y - $half - $tile_y, $tile_y + $::fabric_geometry(tile_h) - $y - $half) }]
    if { $clearance >= 0 } {
      set best $region
      set best_clearance $clearance
    }
  }
  return [list $best $best_clearance]
}

proc fabric_better { score best } {
  foreach new $score old $best {
    if { $new != $old } {
      return [expr { $new > $old }]
    }
  }
  return 0
}

set best_score {-1 -1 -1}
set step [fabric_dbu 1.0]
set half_pad [expr { $fabric_geometry(bump_pad) / 2 }]
for { set offset_x $half_pad } { $offset_x < $half_pad + $fabric_geometry(bump_pitch) } { incr offset_x $step } {
  set low_y [expr { $half_pad + $fabric_geometry(bump_edge) }]
  for { set offset_y $low_y } { $offset_y < $low_y + $fabric_geometry(bump_pitch) } { incr offset_y $step } {
    set supplies {}
    set over 0
    set clearance 1000000000
    foreach bump [fabric_bumps $offset_x $offset_y] {
      lassign $bump row column x y net
      lassign [fabric_bump_tile $x $y] region margin
      if { $region < 0 } {
        continue
      }
      dict set supplies $region $net 1
      incr over
      set clearance [expr { min($clearance, $margin) }]
    }
    set complete 0
    dict for { region nets } $supplies {
      if { [dict size $nets] == 2 } {
        incr complete
      }
    }
    set score [list $complete $over $clearance]
    if { [fabric_better $score $best_score] } {
      set best_score $score
      set fabric_geometry(bump_x) $offset_x
      set fabric_geometry(bump_y) $offset_y
    }
  }
}
set fabric_geometry(bumps) [fabric_bumps $fabric_geometry(bump_x) $fabric_geometry(bump_y)]

puts [format "Fabric: tile %.3f x %.3f um, die %.3f x %.3f um, column channel %.3f um, spine %.3f um." \
  [fabric_um $fabric_geometry(tile_w)] [fabric_um $fabric_geometry(tile_h)] [fabric_um $fabric_geometry(die_w)] \
  [fabric_um $fabric_geometry(die_h)] [fabric_um $fabric_geometry(column_channel)] [fabric_um $fabric_geometry(spine_channel)]]
puts [format "Fabric: bump grid offset %.3f, %.3f um: %d bumps, %d tiles under both supplies." \
  [fabric_um $fabric_geometry(bump_x)] [fabric_um $fabric_geometry(bump_y)] [llength $fabric_geometry(bumps)] [lindex $best_score 0]]
