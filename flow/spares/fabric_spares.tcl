# Fabric spare cells

# The flow sources this file inside a procedure, so the shared names are
# made global
global spare
set top_block [ord::get_db_block]
set db [ord::get_db]
array unset spare
set spare(block) $top_block
set spare(clusters) {}

# Read the bound. Aim 1 um short of it, because a cluster's cells spread
# about 2 um around its aim and move its centre by up to half a micron.
set spare(bound) [ord::microns_to_dbu $::env(SPARE_BOUND)]
set spare(reach) [expr {$spare(bound) - [ord::microns_to_dbu 1.0]}]

# Take the cluster contents from SPARE_MIX, at the smallest drive that
# layout may use
set masters {
  nand2 NAND2x1 nor2 NOR2x1 inv INVx1 aoi22 AOI22x1 oai21 OAI21x1 ao21 AO21x1
  xor2 XOR2x1 buf BUFx2 flop SDFHx1 tielo TIELOx1 tiehi TIEHIx1
}
set spare(mix) {}
foreach {kind count} $::env(SPARE_MIX) {
  if {![dict exists $masters $kind]} {
    utl::error FLW 940 "SPARE_MIX names an unknown kind $kind"
  }
  set master [$db findMaster [dict get $masters $kind]_ASAP7_75t_L]
  if {$master eq "NULL"} {
    utl::error FLW 940 "No master [dict get $masters $kind]_ASAP7_75t_L for the spare cells"
  }
  dict set spare(mix) $kind [list $master $count]
}
foreach kind {tielo tiehi flop} {
  if {![dict exists $spare(mix) $kind] || [lindex [dict get $spare(mix) $kind] 1] != 1} {
    utl::error FLW 940 "SPARE_MIX must hold exactly one $kind"
  }
}

# Tie these kinds' inputs high and the rest low, as the tile does, so that
# both tie cells have loads and every output holds a known level
set spare(tied_high) {nor2 oai21 inv buf}

# Give a cluster of its own to the read data register, which a later fix of
# the status word reaches, to the frame ingest and its CRC, to the swap
# controller and to the sequencers of each tile column
set spare(anchors) {
  register_port {u_register_port.rdata_q*}
  ingest        {u_ingest.data_q*}
  crc           {u_ingest.crc_q*}
  swap_control  {u_swap_control.*}
  sequencer_0   {u_sequencer_0.* u_sequencer_4.*}
  sequencer_1   {u_sequencer_1.* u_sequencer_5.*}
  sequencer_2   {u_sequencer_2.* u_sequencer_6.*}
  sequencer_3   {u_sequencer_3.* u_sequencer_7.*}
}

proc spare_um {value} {
  return [expr {double($value) / [ord::microns_to_dbu 1.0]}]
}

proc spare_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the areas. The gaps between the die edges and the tile columns run
# the full height (west strip, channels, east band), and the gaps between
# the tile rows run east of the west strip (south band, spine, north strip).
set die [$top_block getDieArea]
set columns {}
set tile_rows {}
foreach inst [$top_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend columns [list [$box xMin] [$box xMax]]
  lappend tile_rows [list [$box yMin] [$box yMax]]
}
set columns [lsort -unique -integer -index 0 $columns]
set tile_rows [lsort -unique -integer -index 0 $tile_rows]
if {[llength $tile_rows] != 2} {
  utl::error FLW 941 "Expected two rows of tiles, found [llength $tile_rows]"
}
set west_x [lindex $columns 0 0]
set areas {}
set edge [$die yMin]
foreach tile_row $tile_rows name {south spine} {
  lappend areas $name [list $west_x $edge [$die xMax] [lindex $tile_row 0]]
  set edge [lindex $tile_row 1]
}
lappend areas north [list $west_x $edge [$die xMax] [$die yMax]]
set edge [$die xMin]
set index 0
foreach column $columns {
  set name [expr {$index == 0 ? "west" : "channel$index"}]
  lappend areas $name [list $edge [$die yMin] [lindex $column 0] [$die yMax]]
  set edge [lindex $column 1]
  incr index
}
lappend areas east [list $edge [$die yMin] [$die xMax] [$die yMax]]

# Shrink each area to the rows inside it, and keep the rows for the search
# of free sites
set spare(rows) {}
foreach row [$top_block getRows] {
  set box [$row getBBox]
  lappend spare(rows) [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spare(areas) {}
foreach {name box} $areas {
  lassign $box x0 y0 x1 y1
  set found 0
  foreach row $spare(rows) {
    lassign $row - rx0 ry0 rx1 ry1
    if {$rx1 <= $x0 || $rx0 >= $x1 || $ry1 <= $y0 || $ry0 >= $y1} {
      continue
    }
    set cx0 [expr {max($rx0, $x0)}]
    set cx1 [expr {min($rx1, $x1)}]
    if {!$found} {
      lassign [list $cx0 $ry0 $cx1 $ry1] ax0 ay0 ax1 ay1
      set found 1
    } else {
      set ax0 [expr {min($ax0, $cx0)}]
      set ay0 [expr {min($ay0, $ry0)}]
      set ax1 [expr {max($ax1, $cx1)}]
      set ay1 [expr {max($ay1, $ry1)}]
    }
  }
  if {$found} {
    dict set spare(areas) $name [list $ax0 $ay0 $ax1 $ay1]
    puts [format "Spare cells: area %-8s %.3f %.3f %.3f %.3f" $name \
      [spare_um $ax0] [spare_um $ay0] [spare_um $ax1] [spare_um $ay1]]
  }
}

# Name the area that holds a point, the strips and bands ahead of the
# channels that cross them
proc spare_area_of {x y} {
  global spare
  dict for {name box} $spare(areas) {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  return ""
}

# Collect what the spare cells may not overlap: every cell that placement
# may not move (taps, end caps, tiles, spares already placed) and the
# blockages
set spare(obstacles) {}
foreach inst [$top_block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend spare(obstacles) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$top_block getBlockages] {
  set box [$blockage getBBox]
  lappend spare(obstacles) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Put a new cell on the free site nearest the aim, clear of every obstacle,
# with the row's orientation
proc spare_place {inst x y} {
  global spare
  set master [$inst getMaster]
  set width [$master getWidth]
  set best ""
  foreach row $spare(near_rows) {
    lassign $row row_object rx0 ry0 rx1 ry1
    set site [[$row_object getSite] getWidth]
    set blocked {}
    foreach obstacle $spare(near_obstacles) {
      lassign $obstacle ox0 oy0 ox1 oy1
      if {$oy1 > $ry0 && $oy0 < $ry1} {
        lappend blocked [list $ox0 $ox1]
      }
    }
    set blocked [lsort -integer -index 0 $blocked]

    # Walk the free gaps of the row and take the best spot of each
    set start $rx0
    foreach gap [concat $blocked [list [list $rx1 $rx1]]] {
      lassign $gap gap_x0 gap_x1
      set free_end [expr {min($gap_x0, $rx1)}]
      set left [expr {$rx0 + (($start - $rx0 + $site - 1) / $site) * $site}]
      set right [expr {$rx0 + (($free_end - $width - $rx0) / $site) * $site}]
      if {$right >= $left} {
        set aim [expr {$rx0 + round(double($x - $width / 2 - $rx0) / $site) * $site}]
        set cell_x [expr {min(max($aim, $left), $right)}]
        set dx [expr {$cell_x + $width / 2 - $x}]
        set dy [expr {($ry0 + $ry1) / 2 - $y}]
        set cost [expr {hypot($dx, $dy)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $cell_x $ry0 [$row_object getOrient]]
        }
      }
      set start [expr {max($start, $gap_x1)}]
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "No free site for [$inst getName] near [spare_um $x] [spare_um $y] um"
  }
  lassign $best - cell_x cell_y orient
  $inst setOrient $orient
  $inst setLocation $cell_x $cell_y
  $inst setPlacementStatus FIRM
  set box [list $cell_x $cell_y [expr {$cell_x + $width}] [expr {$cell_y + [$master getHeight]}]]
  lappend spare(obstacles) $box
  lappend spare(near_obstacles) $box
}

# Follow a clock net back through clock gates and buffers to the net that
# its tree starts from
proc spare_clock_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "NULL"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return "NULL"
    }
  }
  return "NULL"
}

# List the top's scan flops, where they stand and the nets that their trees
# start from
set spare(flops) {}
foreach inst [$top_block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [spare_clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq "NULL"} {
    continue
  }
  lassign [spare_centre [$inst getBBox]] x y
  lappend spare(flops) [list [string map {\\ {}} [$inst getName]] $x $y $root]
}
if {![llength $spare(flops)]} {
  utl::error FLW 943 "No scan flop with a clock port for the spare flops"
}

# Take the clock of the logic beside a cluster: the most common root among
# the anchor's flops, or else among the eight flops nearest the cluster
proc spare_clock {x y patterns} {
  global spare
  set near {}
  foreach flop $spare(flops) {
    lassign $flop name fx fy root
    set matched [expr {![llength $patterns]}]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {$matched} {
      lappend near [list [expr {hypot($fx - $x, $fy - $y)}] $root]
    }
  }
  if {![llength $near]} {
    return [spare_clock $x $y {}]
  }
  set votes {}
  foreach flop [lrange [lsort -real -index 0 $near] 0 [expr {[llength $patterns] ? "end" : 7}]] {
    dict incr votes [lindex $flop 1]
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

# Make one cluster around the aim. A cluster takes a flop where the top's
# registers stand, in the west and north strips and beside the sequencers,
# so that its clock pin joins a branch that the tree already has. The other
# clusters of the spine, the channels and the edge bands take none.
set spare(enable) [[$top_block findBTerm scan_en] getNet]
proc spare_cluster {x y reason patterns} {
  global spare
  set top_block $spare(block)
  set number [llength $spare(clusters)]
  set prefix [format "spare%02d" $number]
  set area [spare_area_of $x $y]
  set with_flop [expr {$area in {west north} || [string match "beside sequencer*" $reason]}]

  # Search the rows within 3 um of the aim
  set window [ord::microns_to_dbu 3.0]
  set spare(near_rows) {}
  foreach row $spare(rows) {
    lassign $row - rx0 ry0 rx1 ry1
    if {$ry1 >= $y - $window && $ry0 <= $y + $window && $rx1 >= $x - $window && $rx0 <= $x + $window} {
      lappend spare(near_rows) $row
    }
  }
  set margin [expr {$window + [ord::microns_to_dbu 2.0]}]
  set spare(near_obstacles) {}
  foreach obstacle $spare(obstacles) {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$ox1 > $x - $margin && $ox0 < $x + $margin && $oy1 > $y - $margin && $oy0 < $y + $margin} {
      lappend spare(near_obstacles) $obstacle
    }
  }

  # Place the tie cells first, then the flop, the widest, then the gates
  set cells {}
  foreach kind [concat {tielo tiehi flop} [dict keys $spare(mix)]] {
    if {[dict exists $cells $kind] || ($kind eq "flop" && !$with_flop)} {
      continue
    }
    dict set cells $kind [dict get $spare(mix) $kind]
  }
  set made {}
  dict for {kind entry} $cells {
    lassign $entry master count
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $top_block $master ${prefix}_${kind}_$i]
      spare_place $inst $x $y
      dict set made ${kind}_$i $inst
    }
  }

  # Tie every gate input, and leave the outputs open
  set low [odb::dbNet_create $top_block ${prefix}_tie_lo]
  set high [odb::dbNet_create $top_block ${prefix}_tie_hi]
  [[dict get $made tielo_0] findITerm L] connect $low
  [[dict get $made tiehi_0] findITerm H] connect $high
  dict for {name inst} $made {
    if {[string match tie* $name] || $name eq "flop_0"} {
      continue
    }
    set net [expr {[lindex [split $name _] 0] in $spare(tied_high) ? $high : $low}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }

  # Clock the flop from the root net of its neighbours' tree, with D tied,
  # scan_en on SE and SI and QN for the stitch
  set clock ""
  if {$with_flop} {
    set flop [dict get $made flop_0]
    set root [spare_clock $x $y $patterns]
    [$flop findITerm CLK] connect $root
    [$flop findITerm D] connect $low
    [$flop findITerm SE] connect $spare(enable)
    set clock [$root getName]
  }

  # Hold the gates and the tie cells against repair. The flop stays free,
  # because the clock tree builder moves its clock pin to a leaf and the scan
  # stitch connects its scan pins.
  dict for {name inst} $made {
    if {$name ne "flop_0"} {
      $inst setDoNotTouch 1
    }
  }

  # Take the centre of the cells as the cluster's centre
  set sum_x 0
  set sum_y 0
  set cell_area 0
  dict for {name inst} $made {
    lassign [spare_centre [$inst getBBox]] cx cy
    incr sum_x $cx
    incr sum_y $cy
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  }
  set count [dict size $made]
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  lappend spare(clusters) [list $prefix $centre_x $centre_y $area $reason $count $cell_area $clock]
  puts [format "Spare cells: %s in %s at %.3f %.3f um, %d cells, %.3f um2%s, %s" $prefix $area \
    [spare_um $centre_x] [spare_um $centre_y] $count $cell_area \
    [expr {$clock eq "" ? ", no flop" : ", flop on $clock"}] $reason]
}

# Measure from a point to the nearest cluster's centre
proc spare_nearest {x y} {
  global spare
  set nearest 1e18
  foreach cluster $spare(clusters) {
    lassign $cluster - cx cy
    set nearest [expr {min($nearest, hypot($cx - $x, $cy - $y))}]
  }
  return $nearest
}

# Make the clusters beside the named logic, at the centre of its cells
foreach {reason patterns} $spare(anchors) {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$top_block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [spare_centre [$inst getBBox]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
        break
      }
    }
  }
  if {!$count} {
    utl::error FLW 944 "No cell of $reason ($patterns) for its spare cluster"
  }
  spare_cluster [expr {$sum_x / $count}] [expr {$sum_y / $count}] "beside $reason" $patterns
}

# Walk each area along its length in 1 um steps, testing the rows at both
# sides and in the middle. A stretch out of reach gets a cluster on the
# middle line at its centre, or one reach past its start if one cluster
# cannot cover it all.
proc spare_missed {along_x position across_list} {
  global spare
  foreach across $across_list {
    lassign [expr {$along_x ? [list $position $across] : [list $across $position]}] x y
    if {[spare_nearest $x $y] > $spare(reach)} {
      return 1
    }
  }
  return 0
}

set step [ord::microns_to_dbu 1.0]
set walk [concat {west spine north south} [lsearch -all -inline -not -regexp [dict keys $spare(areas)] {^(west|spine|north|south)$}]]
foreach name $walk {
  if {![dict exists $spare(areas) $name]} {
    continue
  }
  lassign [dict get $spare(areas) $name] x0 y0 x1 y1
  set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
  lassign [expr {$along_x ? [list $x0 $x1 $y0 $y1] : [list $y0 $y1 $x0 $x1]}] start end low high
  set middle [expr {($low + $high) / 2}]
  set across [list $low $middle $high]
  set half [expr {($high - $low) / 2.0}]
  set ahead [expr {round(sqrt(max(0.0, $spare(reach) * $spare(reach) - $half * $half)))}]
  for {set position $start} {$position <= $end} {incr position $step} {
    if {![spare_missed $along_x $position $across]} {
      continue
    }
    set gap_end $position
    while {$gap_end + $step <= $end && [spare_missed $along_x [expr {$gap_end + $step}] $across]} {
      incr gap_end $step
    }
    if {$gap_end - $position <= 2 * $ahead} {
      set aim [expr {($position + $gap_end) / 2}]
    } else {
      set aim [expr {$position + $ahead}]
    }
    lassign [expr {$along_x ? [list $aim $middle] : [list $middle $aim]}] x y
    spare_cluster $x $y "to reach $name" {}
  }
}

# Join the new cells to the supplies
global_connect

# Measure the bound over every area from the placed centres
set worst 0.0
set worst_at {}
dict for {name box} $spare(areas) {
  lassign $box x0 y0 x1 y1
  for {set x $x0} {$x <= $x1} {incr x $step} {
    for {set y $y0} {$y <= $y1} {incr y $step} {
      set nearest [spare_nearest $x $y]
      if {$nearest > $worst} {
        set worst $nearest
        set worst_at [list $name $x $y]
      }
    }
  }
}
set total_area 0.0
set flops 0
foreach cluster $spare(clusters) {
  set total_area [expr {$total_area + [lindex $cluster 6]}]
  if {[lindex $cluster 7] ne ""} {
    incr flops
  }
}
lassign $worst_at worst_area worst_x worst_y
puts [format "Spare cells: %d clusters (SPARE_CLUSTERS %s), %d with a flop, %.2f um2; worst distance %.2f um in %s at %.1f %.1f um (bound %.1f um)" \
  [llength $spare(clusters)] $::env(SPARE_CLUSTERS) $flops $total_area [spare_um $worst] $worst_area \
  [spare_um $worst_x] [spare_um $worst_y] $::env(SPARE_BOUND)]
if {$worst > $spare(bound)} {
  utl::error FLW 945 "The spare clusters leave a row [spare_um $worst] um from the nearest"
}

# List the clusters in the reports
set file [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $file "cluster  area      x (um)   y (um)  cells  area (um2)  flop clock  placed"
foreach cluster $spare(clusters) {
  lassign $cluster prefix x y area reason count cell_area clock
  puts $file [format "%-8s %-8s %8.3f %8.3f  %5d  %10.3f  %-10s  %s" $prefix $area \
    [spare_um $x] [spare_um $y] $count $cell_area [expr {$clock eq "" ? "-" : $clock}] $reason]
}
puts $file [format "worst distance %.2f um, bound %.1f um" [spare_um $worst] $::env(SPARE_BOUND)]
close $file
