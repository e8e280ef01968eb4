# Tile placement guides

# The frame bit lines run north from the frame input register at the south
# edge, and column c of both planes takes frame bits 32c to 32c + 31 and
# configures cluster c. So each cluster stands with its column of the planes
# in one strip, west to east, above the frame input register. The switch
# network drives the channel wires along a band across the middle, where the
# crossbars of all four strips meet them, and each link input register stands
# at its own edge.
#
# The placer closes a region's boxes to every cell outside the region, so
# the boxes leave the middle band, a strip along the south edge and one along
# the north edge to the cells of no region: the switch network, the link
# selects, the port buffers and what repair adds later.

# The flow sources this file inside a procedure, so the shared names are made global
global block
set block [ord::get_db_block]
set core [$block getCoreArea]
set left [$core xMin]
set bottom [$core yMin]
set right [$core xMax]
set top [$core yMax]
set row [[[lindex [$block getRows] 0] getSite] getHeight]

# Bands along the south edge, across the middle and along the north edge
set south_band [expr {10 * $row}]
set middle_band [expr {24 * $row}]
set north_band [expr {4 * $row}]
set middle [expr {$bottom + (($top - $bottom) / 2 / $row) * $row}]
set middle_low [expr {$middle - $middle_band / 2}]
set middle_high [expr {$middle + $middle_band / 2}]

# Put the instances whose names match a regular expression into a region of
# one or more boxes, with the inverters that only their outputs drive
proc guide {name boxes pattern} {
  global block
  set members {}
  foreach inst [$block getInsts] {
    # The database keeps the brackets of a flattened name escaped
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    utl::error FLW 903 "Placement guide $name matches no instance"
  }
  set inverters {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set reader [$load getInst]
        if {[string match INV* [[$reader getMaster] getName]] && [$reader getGroup] eq "NULL"
            && [lsearch -exact $members $reader] < 0} {
          lappend inverters $reader
        }
      }
    }
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst [concat $members [lsort -unique $inverters]] {
    $group addInst $inst
  }
  puts "Placement guide $name: [llength [$group getInsts]] instances in\
    [lmap box $boxes {lmap value $box {ord::dbu_to_microns $value}}]"
}

# The box around the pins whose names match a pattern
proc pin_span {pattern} {
  global block
  set xs {}
  set ys {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Stretch a span along its edge to a least length, about its middle
proc stretch {low high least} {
  if {$high - $low >= $least} {
    return [list $low $high]
  }
  set middle [expr {($low + $high) / 2}]
  return [list [expr {$middle - $least / 2}] [expr {$middle + $least / 2}]]
}

# Frame input register in the south band, each column's bits under their pins
set frame_deep [expr {6 * $row}]
for {set column 0} {$column < 4} {incr column} {
  set bits {}
  for {set bit [expr {32 * $column}]} {$bit < 32 * ($column + 1)} {incr bit} {
    lappend bits $bit
  }
  lassign [pin_span "frame_data\\\[[lindex $bits 0]\\\]"] x_low
  lassign [pin_span "frame_data\\\[[lindex $bits end]\\\]"] - - x_high
  guide frame_$column [list [list $x_low $bottom $x_high [expr {$bottom + $frame_deep}]]] \
    "^frame_data_q\\\[([join $bits |])\\\]"
}

# Link input registers at their edges, link_in_q[8 e + i] for edge e, each
# box at least 12 um long, so that eight flops fill a quarter of it even
# where repair upsizes them. The south links' box stands on the frame input
# register's, and the east and west boxes, two flops wide, in the middle band.
set least [ord::microns_to_dbu 12.0]
set wide [ord::microns_to_dbu 2.7]
lassign [pin_span link_*_n*] x_low - x_high -
lassign [stretch $x_low $x_high $least] x_low x_high
guide link_north [list [list $x_low [expr {$top - $north_band}] $x_high $top]] {^link_in_q\[[0-7]\]}
guide link_east [list [list [expr {$right - $wide}] $middle_low $right $middle_high]] {^link_in_q\[([89]|1[0-5])\]}
lassign [pin_span link_*_s*] x_low - x_high -
lassign [stretch $x_low $x_high $least] x_low x_high
guide link_south [list [list $x_low [expr {$bottom + $frame_deep}] $x_high [expr {$bottom + $south_band}]]] \
  {^link_in_q\[(1[6-9]|2[0-3])\]}
guide link_west [list [list $left $middle_low [expr {$left + $wide}] $middle_high]] {^link_in_q\[(2[4-9]|3[01])\]}

# Clusters side by side, each with its column of both planes, above and below the middle band
set strip [expr {(($right - $left) / 4 / $row) * $row}]
for {set column 0} {$column < 4} {incr column} {
  set x_low [expr {$left + $column * $strip}]
  set x_high [expr {$column == 3 ? $right : $x_low + $strip}]
  guide column_$column [list [list $x_low [expr {$bottom + $south_band}] $x_high $middle_low] \
    [list $x_low $middle_high $x_high [expr {$top - $north_band}]]] \
    "^(g_cluster|u_shadow_plane\\.g_column|u_live_plane\\.g_column)\\\[$column\\\]\\."
}
