# Tile spare cells

# The flow sources this file inside a procedure, so the shared names are made global
global block spare_rows
set block [ord::get_db_block]
set db [ord::get_db]
set um [ord::microns_to_dbu 1.0]

# Read the settings
lassign $::env(SPARE_GRID) grid_columns grid_rows
set clusters [expr {$grid_columns * $grid_rows}]
if {$clusters != $::env(SPARE_CLUSTERS)} {
  utl::error FLW 930 "SPARE_GRID gives $clusters clusters, SPARE_CLUSTERS $::env(SPARE_CLUSTERS)"
}
set bound [expr {$::env(SPARE_BOUND) * $um}]
set mix $::env(SPARE_MIX)
set no_flop {}
if {[info exists ::env(SPARE_NO_FLOP)]} {
  set no_flop [lmap number $::env(SPARE_NO_FLOP) {format %02d [scan $number %d]}]
}

# Find the masters
set masters {
  flop SDFHx1 xor2 XOR2x1 aoi22 AOI22x1 oai21 OAI21x1 nand2 NAND2x1 nor2 NOR2x1
  ao21 AO21x1 buf BUFx2 inv INVx1 tielo TIELOx1 tiehi TIEHIx1
}
dict for {kind cell} $masters {
  set master [$db findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    utl::error FLW 931 "No master ${cell}_ASAP7_75t_L for the spare $kind"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern [$master getName]]} {
      utl::error FLW 932 "The spare master [$master getName] is barred by $pattern"
    }
  }
  dict set masters $kind $master
}
foreach {kind count} $mix {
  if {![dict exists $masters $kind]} {
    utl::error FLW 933 "SPARE_MIX names an unknown kind $kind"
  }
}

# Tie these kinds' inputs high and the rest low, so that both tie cells
# have loads and every output holds a known level
set tied_high {nor2 oai21 inv buf}

# Find the core rows and the sites that fixed cells and blockages take
set core [$block getCoreArea]
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} continue
  set site [$row getSite]
  lappend spare_rows [dict create row $row x [$box xMin] y [$box yMin] height [$site getHeight] \
    step [$row getSpacing] sites [$row getSiteCount] orient [$row getOrient] taken {}]
}
if {![llength $spare_rows]} {
  utl::error FLW 934 "No placement rows in the core"
}
set row_height [dict get [lindex $spare_rows 0] height]

proc take_box {box} {
  global spare_rows
  set index 0
  foreach row $spare_rows {
    set y [dict get $row y]
    if {[$box yMin] < $y + [dict get $row height] && [$box yMax] > $y} {
      set step [dict get $row step]
      set first [expr {max(0, ([$box xMin] - [dict get $row x]) / $step)}]
      set last [expr {min([dict get $row sites], ([$box xMax] - [dict get $row x] + $step - 1) / $step)}]
      if {$first < $last} {
        dict lappend row taken [list $first $last]
        lset spare_rows $index $row
      }
    }
    incr index
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER FIXED}} {
    take_box [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  take_box [$blockage getBBox]
}

# Place a cell on the free sites nearest a point, in its row's orientation
proc place_near {inst x y} {
  global spare_rows
  set master [$inst getMaster]
  set best ""
  set index 0
  foreach row $spare_rows {
    set step [dict get $row step]
    set width [expr {([$master getWidth] + $step - 1) / $step}]
    set dy [expr {[dict get $row y] + [dict get $row height] / 2.0 - $y}]
    if {$best ne "" && abs($dy) >= [lindex $best 0]} {
      incr index
      continue
    }
    set wanted [expr {round(($x - [dict get $row x]) / double($step) - $width / 2.0)}]
    set from 0
    foreach taken [concat [lsort -integer -index 0 [dict get $row taken]] [list [list [dict get $row sites] 0]]] {
      lassign $taken start end
      if {$start - $from >= $width} {
        set site [expr {min(max($wanted, $from), $start - $width)}]
        set dx [expr {[dict get $row x] + ($site + $width / 2.0) * $step - $x}]
        set distance [expr {hypot($dx, $dy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $index $site $width]
        }
      }
      set from [expr {max($from, $end)}]
    }
    incr index
  }
  if {$best eq ""} {
    utl::error FLW 935 "No free sites for [$inst getName]"
  }
  lassign $best - index site width
  set row [lindex $spare_rows $index]
  dict lappend row taken [list $site [expr {$site + $width}]]
  lset spare_rows $index $row
  $inst setOrient [dict get $row orient]
  $inst setLocation [expr {[dict get $row x] + $site * [dict get $row step]}] [dict get $row y]
  $inst setPlacementStatus FIRM
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Follow a clock net back through clock gates and buffers to the net of its port
proc clock_root {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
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
  return $net
}

# Find the fixed logic: the planes' write enables (their clock gates and the
# decode that drives the gates' enables), the frame index and valid
# registers, and the swap control registers
set fixed {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[string match ICG* $master]} {
    lappend fixed [centre $inst]
    set enable [[$inst findITerm ENA] getNet]
    if {$enable ne "NULL"} {
      foreach iterm [$enable getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend fixed [centre [$iterm getInst]]
        }
      }
    }
  } elseif {[regexp {^(frame_valid_q|frame_index_q|swap_q|iso_q|init_q)} $name]} {
    lappend fixed [centre $inst]
  }
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  }
}
if {![llength $fixed]} {
  utl::error FLW 936 "No write enables, frame decode or swap control found"
}

# Cut the core into SPARE_GRID columns and rows, one cluster to a rectangle
set width [expr {double([$core dx]) / $grid_columns}]
set height [expr {double([$core dy]) / $grid_rows}]
proc corners {column row} {
  upvar core core width width height height
  set x0 [expr {[$core xMin] + $column * $width}]
  set y0 [expr {[$core yMin] + $row * $height}]
  list [list $x0 $y0] [list [expr {$x0 + $width}] $y0] [list $x0 [expr {$y0 + $height}]] \
    [list [expr {$x0 + $width}] [expr {$y0 + $height}]]
}

# Keep a row's height of the bound back for the cells' spread about the target
set margin $row_height
set enable [[$block findBTerm scan_en] getNet]
set report {}
set spare_area 0.0
set cluster 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set number [format %02d $cluster]
    set cx [expr {[$core xMin] + ($column + 0.5) * $width}]
    set cy [expr {[$core yMin] + ($row + 0.5) * $height}]

    # Find the fixed logic nearest the rectangle's centre
    set nearest ""
    foreach point $fixed {
      set distance [expr {hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance {*}$point]
      }
    }
    lassign $nearest distance fx fy

    # Move toward it, as far as every corner stays within the bound less the margin
    set shift 0.0
    if {$distance > 0} {
      set ux [expr {($fx - $cx) / $distance}]
      set uy [expr {($fy - $cy) / $distance}]
      set shift $distance
      foreach corner [corners $column $row] {
        set dx [expr {$cx - [lindex $corner 0]}]
        set dy [expr {$cy - [lindex $corner 1]}]
        set along [expr {$dx * $ux + $dy * $uy}]
        set room [expr {$along * $along + ($bound - $margin) ** 2 - $dx * $dx - $dy * $dy}]
        set reach [expr {$room < 0 ? 0.0 : max(0.0, -$along + sqrt($room))}]
        set shift [expr {min($shift, $reach)}]
      }
      set cx [expr {$cx + $shift * $ux}]
      set cy [expr {$cy + $shift * $uy}]
    }

    # Clock the flop from the domain of the scan flops nearest the target
    set clock "NULL"
    set best -1
    foreach flop $scan_flops {
      lassign [centre $flop] x y
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set clock [clock_root [[$flop findITerm CLK] getNet]]
      }
    }
    if {$clock eq "NULL"} {
      utl::error FLW 937 "No clock port for the flop of spare cluster $number"
    }

    # Create the tie cells and their nets
    set tie_low [odb::dbNet_create $block spare${number}_tie_lo]
    set tie_high [odb::dbNet_create $block spare${number}_tie_hi]
    set cells {}
    foreach {kind net pin} [list tielo $tie_low L tiehi $tie_high H] {
      set inst [odb::dbInst_create $block [dict get $masters $kind] spare${number}_${kind}_0]
      [$inst findITerm $pin] connect $net
      lappend cells $inst
    }

    # Create the gates and the flop, inputs tied and outputs open
    dict for {kind master} $masters {
      if {$kind in {tielo tiehi} || ![dict exists $mix $kind]} continue
      if {$kind eq "flop" && $number in $no_flop} continue
      for {set index 0} {$index < [dict get $mix $kind]} {incr index} {
        set inst [odb::dbInst_create $block $master spare${number}_${kind}_$index]
        if {$kind eq "flop"} {
          [$inst findITerm CLK] connect $clock
          [$inst findITerm D] connect $tie_low
          [$inst findITerm SE] connect $enable
        } else {
          set tie [expr {$kind in $tied_high ? $tie_high : $tie_low}]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie
            }
          }
        }
        lappend cells $inst
      }
    }

    # Place the cells, largest first, and hold them. Repair and detailed
    # placement leave the gates and tie cells alone. The flop stays free of
    # dont_touch, because the clock tree builder moves its clock pin to a
    # leaf and the scan reorder reconnects its scan pins.
    set cells [lsort -command {apply {{a b} {
      expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
    }}} $cells]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
      place_near $inst $cx $cy
      if {![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($um * $um)}]
    }

    # Check the bound at the rectangle's corners from the cells' own centre
    set mean_x [expr {$sum_x / [llength $cells]}]
    set mean_y [expr {$sum_y / [llength $cells]}]
    set worst 0.0
    foreach corner [corners $column $row] {
      set worst [expr {max($worst, hypot([lindex $corner 0] - $mean_x, [lindex $corner 1] - $mean_y))}]
    }
    if {$worst > $bound} {
      utl::error FLW 938 [format "Spare cluster %s reaches its corner at %.2f um, past the bound" $number [expr {$worst / $um}]]
    }
    lappend report [format "%s  %3d  %7.2f %6.2f  %5.2f  %5.2f  %-10s" $number [llength $cells] \
      [expr {$mean_x / $um}] [expr {$mean_y / $um}] [expr {$shift / $um}] [expr {$worst / $um}] \
      [expr {$number in $no_flop ? "none" : [$clock getName]}]]
    incr cluster
  }
}

# Join the new cells to the supplies
global_connect

# Report the clusters
set file [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $file "cluster cells  centre x, y um  shift  corner  flop clock"
puts $file [join $report "\n"]
puts $file [format "%.2f um2 in %d clusters" $spare_area $clusters]
close $file
puts "Spare cells:\n[join $report "\n"]"
puts [format "Spare cells: %.2f um2 in %d clusters, corners within %s um" $spare_area $clusters $::env(SPARE_BOUND)]
