# Fabric scan enable tree

# scan_en reaches the SE pin of each of the top's scan flops and the scan_en
# pin of each tile. Its loads are cut by place into groups of at most 24,
# each behind a buffer at the group's centre, and those buffers again into
# groups of at most 12, until the port drives twelve loads or fewer. A
# tile's load is taken where its pin lies, at the spine.
set block [ord::get_db_block]
set db [ord::get_db]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set branch_master [$db findMaster BUFx8_ASAP7_75t_L]
set enable [[$block findBTerm scan_en] getNet]

# Cut a list of {iterm x y} in halves across its longer side until each part is small enough
proc split_by_place {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_place [lrange $sorted $half end] $size]]
}

# Loads of the port net, where their pins lie
set loads {}
foreach iterm [$enable getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend loads [list $iterm $x $y]
}

# Move a point that falls on a tile to the nearest edge of it, 2 um out.
# The flow sources this file inside a procedure, so the shared names are made global.
global blocks margin
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
set margin [ord::microns_to_dbu 2.0]

proc off_tiles {x y} {
  global blocks margin
  foreach box $blocks {
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set moves [list \
      [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
      [list [expr {[$box xMax] - $x + $margin}] [expr {[$box xMax] + $margin}] $y] \
      [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
      [list [expr {[$box yMax] - $y + $margin}] $x [expr {[$box yMax] + $margin}]]]
    return [lrange [lindex [lsort -integer -index 0 $moves] 0] 1 2]
  }
  return [list $x $y]
}

# Build the levels from the leaves up
set level 0
set buffers 0
set size 24
set master $leaf_master
while {[llength $loads] > 12} {
  set next {}
  set index 0
  foreach group [split_by_place $loads $size] {
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    lassign [off_tiles $x $y] x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
    set input [$buffer findITerm A]
    $input connect $enable
    lappend next [list $input $x $y]
    incr index
    incr buffers
  }
  set loads $next
  set size 12
  set master $branch_master
  incr level
}

# Join the new buffers to the supplies
global_connect

# Count the scan flops and tile pins that the tree reaches, and the buffers on the way
proc tree_reach {net} {
  set flops 0
  set tiles 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr tiles
    } elseif {[string match SDF* [$master getName]]} {
      incr flops
    } elseif {[string match BUF* [$master getName]]} {
      lassign [tree_reach [[$inst findITerm Y] getNet]] below_flops below_tiles below_buffers
      incr flops $below_flops
      incr tiles $below_tiles
      incr buffers [expr {$below_buffers + 1}]
    }
  }
  return [list $flops $tiles $buffers]
}
lassign [tree_reach $enable] reached reached_tiles tree_buffers
puts "Scan enable tree: $buffers buffers added, $tree_buffers buffers reach $reached scan flops and $reached_tiles tiles"
