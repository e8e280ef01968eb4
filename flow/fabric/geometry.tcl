# Fabric floorplan geometry

# The flow sources its hooks inside procedures, hence the global array
global fabric

set fabric_db [ord::get_db]
set fabric_block [ord::get_db_block]
set fabric(dbu) [[$fabric_db getTech] getDbUnitsPerMicron]

proc fabric_um { value } {
  return [expr { double($value) / $::fabric(dbu) }]
}

proc fabric_dbu { microns } {
  return [expr { round($microns * $::fabric(dbu)) }]
}

proc fabric_snap_down { value grid } {
  return [expr { ($value / $grid) * $grid }]
}

proc fabric_snap_up { value grid } {
  return [expr { (($value + $grid - 1) / $grid) * $grid }]
}

# Find the tile instances
set fabric(tiles) {}
foreach inst [$fabric_block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  if { ![regexp {(\d+)\D*$} [$inst getName] -> region] } {
    error "Block [$inst getName] carries no region number."
  }
  dict set fabric(tiles) $region $inst
  set fabric(tile_master) $master
}
if { [dict size $fabric(tiles)] != 8 } {
  error "Expected 8 tile instances, found [dict size $fabric(tiles)]."
}
set fabric(tile_w) [$fabric(tile_master) getWidth]
set fabric(tile_h) [$fabric(tile_master) getHeight]

# Read the placement site
foreach lib [$fabric_db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set fabric(site_w) [$site getWidth]
set fabric(row_h) [$site getHeight]

# Set strip and channel widths
set fabric(west) [fabric_snap_down [fabric_dbu 30.0] $fabric(site_w)]
set fabric(north) [fabric_snap_up [fabric_dbu 8.0] $fabric(row_h)]
# Aim the channels one M9 pitch under their 10 um limit, because the macro
# placer moves each tile onto the nearest routing tracks
set fabric(channel_max) [fabric_dbu 10.0]
set fabric(channel_aim) [expr { $fabric(channel_max) - [fabric_dbu 0.08] }]

# Leave room to reach the pins on the outer edges of the array
set fabric(edge_x) [fabric_snap_up [fabric_dbu 2.0] $fabric(site_w)]
set fabric(edge_y) [fabric_snap_up [fabric_dbu 2.0] $fabric(row_h)]

# Compute column and row origins
set fabric(column_x) [list $fabric(west)]
for { set column 1 } { $column < 4 } { incr column } {
  set previous [lindex $fabric(column_x) end]
  lappend fabric(column_x) \
    [fabric_snap_down [expr { $previous + $fabric(tile_w) + $fabric(channel_aim) }] $fabric(site_w)]
}
set fabric(south_y) $fabric(edge_y)
set fabric(north_y) \
  [fabric_snap_down [expr { $fabric(south_y) + $fabric(tile_h) + $fabric(channel_aim) }] $fabric(row_h)]
set fabric(column_channel) \
  [expr { [lindex $fabric(column_x) 1] - [lindex $fabric(column_x) 0] - $fabric(tile_w) }]
set fabric(spine_channel) [expr { $fabric(north_y) - $fabric(south_y) - $fabric(tile_h) }]

# Compute the outline
set fabric(array_x1) [expr { [lindex $fabric(column_x) 3] + $fabric(tile_w) }]
set fabric(array_y1) [expr { $fabric(north_y) + $fabric(tile_h) }]
set fabric(die_w) [fabric_snap_up [expr { $fabric(array_x1) + $fabric(edge_x) }] $fabric(site_w)]
set fabric(die_h) [fabric_snap_up [expr { $fabric(array_y1) + $fabric(north) }] $fabric(row_h)]

# Region r sits in row r / 4 and column r % 4, the upper row being row 0
proc fabric_tile_origin { region } {
  set x [lindex $::fabric(column_x) [expr { $region % 4 }]]
  if { $region < 4 } {
    return [list $x $::fabric(north_y) R0]
  }
  return [list $x $::fabric(south_y) MX]
}

# Choose the bump grid
#
# Bumps sit on a 50 um grid over the whole die, VDD where the row and column
# numbers add up to an even number and VSS elsewhere. The offset is searched
# in 1 um steps for the most tiles that carry a pad of each supply, then for
# the most pads over tiles, then for the widest clearance between those pads
# and the tile edges.
set fabric(bump_pitch) [fabric_dbu 50.0]
set fabric(bump_pad) [fabric_dbu 16.0]

proc fabric_bumps { offset_x offset_y } {
  set half [expr { $::fabric(bump_pad) / 2 }]
  set bumps {}
  for { set row 0 } { 1 } { incr row } {
    set y [expr { $offset_y + $row * $::fabric(bump_pitch) }]
    if { $y + $half > $::fabric(die_h) } {
      break
    }
    for { set column 0 } { 1 } { incr column } {
      set x [expr { $offset_x + $column * $::fabric(bump_pitch) }]
      if { $x + $half > $::fabric(die_w) } {
        break
      }
      set net [expr { ($row + $column) % 2 == 0 ? "VDD" : "VSS" }]
      lappend bumps [list $row $column $x $y $net]
    }
  }
  return $bumps
}

proc fabric_bump_tile { x y } {
  set half [expr { $::fabric(bump_pad) / 2 }]
  set best -1
  set best_clearance 0
  dict for { region inst } $::fabric(tiles) {
    lassign [fabric_tile_origin $region] tile_x tile_y
    if { [$inst isPlaced] } {
      set tile_x [[$inst getBBox] xMin]
      set tile_y [[$inst getBBox] yMin]
    }
    set clearance [expr { min($x - $half - $tile_x, $tile_x + $::fabric(tile_w) - $x - $half,
                              $y - $half - $tile_y, $tile_y + $::fabric(tile_h) - $y - $half) }]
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
set half_pad [expr { $fabric(bump_pad) / 2 }]
for { set offset_x $half_pad } { $offset_x < $half_pad + $fabric(bump_pitch) } { incr offset_x $step } {
  for { set offset_y $half_pad } { $offset_y < $half_pad + $fabric(bump_pitch) } { incr offset_y $step } {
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
      set fabric(bump_x) $offset_x
      set fabric(bump_y) $offset_y
    }
  }
}
set fabric(bumps) [fabric_bumps $fabric(bump_x) $fabric(bump_y)]

puts [format "Fabric: tile %.3f x %.3f um, die %.3f x %.3f um, column channel %.3f um, spine %.3f um." \
  [fabric_um $fabric(tile_w)] [fabric_um $fabric(tile_h)] [fabric_um $fabric(die_w)] \
  [fabric_um $fabric(die_h)] [fabric_um $fabric(column_channel)] [fabric_um $fabric(spine_channel)]]
puts [format "Fabric: bump grid offset %.3f, %.3f um: %d bumps, %d tiles under both supplies." \
  [fabric_um $fabric(bump_x)] [fabric_um $fabric(bump_y)] [llength $fabric(bumps)] [lindex $best_score 0]]
