# Tile pins

# The south edge faces the spine. Under each column go its 32 frame bits, its
# four region identifier bits and the ends of its two scan chains. Clocks,
# resets, strobes and test controls sit at the centre, and the south links in
# column 2, which holds their fields. The other edges carry their own links.
# East pin k and west pin k share a y position and have opposite directions,
# so that link_out_e[k] faces the east neighbour's link_in_w[k].

# The flow sources this file inside a procedure, so the shared names are made global
global block free_x free_y die_width die_height vertical_layer horizontal_layer taken
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]

# Free vertical tracks for the south and north pins: M5 tracks clear of the M5 straps
set vertical_layer M5
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $vertical_layer} {
        lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
      }
    }
  }
}
set clearance 0.1
set free_x {}
foreach x [[$block findTrackGrid [$tech findLayer $vertical_layer]] getGridX] {
  set x [ord::dbu_to_microns $x]
  set clear 1
  foreach strap $straps {
    if {$x > [lindex $strap 0] - $clearance && $x < [lindex $strap 1] + $clearance} {
      set clear 0
      break
    }
  }
  if {$clear && $x > $core_left && $x < $core_left + $core_width} {
    lappend free_x $x
  }
}
set horizontal_layer M4
set free_y [lmap y [[$block findTrackGrid [$tech findLayer $horizontal_layer]] getGridY] {ord::dbu_to_microns $y}]

# Place a row of pins evenly between two coordinates on one edge, each on the
# nearest free track that no other pin of the edge holds
proc place_row {names edge from to} {
  global free_x free_y die_width die_height vertical_layer horizontal_layer taken
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set wanted [expr {$from + $step * (0.5 + $index)}]
    incr index
    set tracks [expr {$edge in {south north} ? $free_x : $free_y}]
    set best ""
    foreach position $tracks {
      if {[info exists taken($edge,$position)]} continue
      if {$best eq "" || abs($position - $wanted) < abs($best - $wanted)} {
        set best $position
      }
    }
    set taken($edge,$best) 1
    switch $edge {
      south {place_pin -pin_name $name -layer $vertical_layer -location [list $best 0] -force_to_die_boundary}
      north {place_pin -pin_name $name -layer $vertical_layer -location [list $best $die_height] -force_to_die_boundary}
      west {place_pin -pin_name $name -layer $horizontal_layer -location [list 0 $best] -force_to_die_boundary}
      east {place_pin -pin_name $name -layer $horizontal_layer -location [list $die_width $best] -force_to_die_boundary}
    }
  }
}

# South edge: shared pins at the centre, clocks in the middle of them
set centre [expr {$die_width / 2.0}]
set shared_pitch 0.48
set shared [list cfg_rst_n frame_valid {*}[lmap i {0 1 2 3 4} {string cat frame_index\[$i\]}] \
  scan_en cfg_clk fabric_clk test_mode iso_clamp swap_load flop_init fabric_rst_n]
set shared_half [expr {$shared_pitch * [llength $shared] / 2.0}]
place_row $shared south [expr {$centre - $shared_half}] [expr {$centre + $shared_half}]

# South edge: one group under each column
set column_width [expr {$core_width / 4.0}]
for {set column 0} {$column < 4} {incr column} {
  set frame_low {}
  set frame_high {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend frame_low "frame_data\[[expr {32 * $column + $bit}]\]"
    lappend frame_high "frame_data\[[expr {32 * $column + 16 + $bit}]\]"
  }
  set middle [lmap bit {0 1 2 3} {string cat region_id\[[expr {4 * $column + $bit}]\]}]
  if {$column == 2} {
    for {set link 0} {$link < 8} {incr link} {
      lappend middle "link_out_s\[$link\]" "link_in_s\[$link\]"
    }
  }
  set names [list "scan_in\[$column\]" "scan_in\[[expr {$column + 4}]\]" {*}$frame_low {*}$middle \
    {*}$frame_high "scan_out\[[expr {$column + 4}]\]" "scan_out\[$column\]"]
  set from [expr {$core_left + $column * $column_width}]
  set to [expr {$from + $column_width}]
  if {$column == 1} {
    set to [expr {$centre - $shared_half - $shared_pitch}]
  }
  if {$column == 2} {
    set from [expr {$centre + $shared_half + $shared_pitch}]
  }
  place_row $names south $from $to
}

# North edge: the north links in pairs at the middle
set link_span 8.0
set names {}
for {set link 0} {$link < 8} {incr link} {
  lappend names "link_out_n\[$link\]" "link_in_n\[$link\]"
}
place_row $names north [expr {($die_width - $link_span) / 2.0}] [expr {($die_width + $link_span) / 2.0}]

# East and west edges: slot 2k carries link_out_e[k] and link_in_w[k], slot
# 2k + 1 carries link_in_e[k] and link_out_w[k]
set east {}
set west {}
for {set link 0} {$link < 8} {incr link} {
  lappend east "link_out_e\[$link\]" "link_in_e\[$link\]"
  lappend west "link_in_w\[$link\]" "link_out_w\[$link\]"
}
place_row $east east [expr {($die_height - $link_span) / 2.0}] [expr {($die_height + $link_span) / 2.0}]
place_row $west west [expr {($die_height - $link_span) / 2.0}] [expr {($die_height + $link_span) / 2.0}]

puts "Tile pins: [llength [$block getBTerms]] placed"
