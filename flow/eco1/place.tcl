# ECO 1 placement and scan

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco1_1_patch.odb 6_eco1_1_patch.sdc
source $::env(ECO1_DIR)/common.tcl
source $::env(RESULTS_DIR)/6_eco1_1_patch.tcl
set block [ord::get_db_block]

# Take out the fillers to free the sites
remove_fillers

# Bound the new cells by the register port's cells in the west strip
set new_cells [lmap name $eco_added_cells {eco1_inst $block $name}]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match u_register_port.* [$inst getName]] && [$inst isPlaced]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set area [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
puts "ECO 1 place: new cells kept to ([join [lmap value $area {format %.2f [ord::dbu_to_microns $value]}] {, }]) um"

# Seed each new cell at the mean of its neighbours, old cells fixed, a few rounds
set seeds [dict create]
foreach inst $new_cells {
  dict set seeds $inst [list [expr {([lindex $area 0] + [lindex $area 2]) / 2}] \
    [expr {([lindex $area 1] + [lindex $area 3]) / 2}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $seeds $neighbour]} {
          lassign [dict get $seeds $neighbour] x y
        } else {
          lassign [$neighbour getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      set x [expr {min(max($sum_x / $count, [lindex $area 0]), [lindex $area 2])}]
      set y [expr {min(max($sum_y / $count, [lindex $area 1]), [lindex $area 3])}]
      dict set seeds $inst [list $x $y]
    }
  }
}
dict for {inst place} $seeds {
  lassign $place x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Legalise the new cells with every other cell locked
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses $inst [$inst getPlacementStatus]
  if {![dict exists $seeds $inst] && [$inst isPlaced] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses {
  if {[dict exists $seeds $inst]} {
    continue
  }
  if {[$inst getPlacementStatus] ne $status} {
    $inst setPlacementStatus $status
  }
}
check_placement -verbose
set moved 0
foreach inst $new_cells {
  lassign [dict get $seeds $inst] x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "ECO 1 place: %d new cells legalised, at most %.2f um from their seeds" \
  [llength $new_cells] [ord::dbu_to_microns [expr {round($moved)}]]]

# Find the scan input that a net reaches, through buffers
proc eco1_scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [eco1_scan_load [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Walk a chain from its scan input to the tile, returning the top's flops in order
proc eco1_chain {block port} {
  set members {}
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set next [eco1_scan_load $net]
    if {$next eq ""} {
      return $members
    }
    lappend members [$next getInst]
    set net [[[$next getInst] findITerm QN] getNet]
  }
}

proc eco1_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco1_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order flops from one point to another by nearest neighbour, then 2-opt with both ends held
proc eco1_order {start flops end} {
  set points [dict create]
  foreach inst $flops {
    dict set points $inst [eco1_center $inst]
  }
  set order {}
  set here $start
  set left $flops
  while {[llength $left]} {
    set best [lindex [lsort -real -index 1 [lmap inst $left {list $inst [eco1_distance $here [dict get $points $inst]]}]] 0 0]
    lappend order $best
    set here [dict get $points $best]
    set left [lsearch -all -inline -not -exact $left $best]
  }
  set path [concat [list $start] [lmap inst $order {dict get $points $inst}] [list $end]]
  set names [concat [list start] $order [list end]]
  set count [llength $path]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      for {set k [expr {$i + 2}]} {$k < $count - 1} {incr k} {
        set a [lindex $path $i]
        set b [lindex $path [expr {$i + 1}]]
        set c [lindex $path $k]
        set d [lindex $path [expr {$k + 1}]]
        if {[eco1_distance $a $c] + [eco1_distance $b $d] < [eco1_distance $a $b] + [eco1_distance $c $d]} {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $k]] [lrange $path [expr {$k + 1}] end]]
          set names [concat [lrange $names 0 $i] [lreverse [lrange $names [expr {$i + 1}] $k]] [lrange $names [expr {$k + 1}] end]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  set length 0
  for {set i 0} {$i < $count - 1} {incr i} {
    incr length [eco1_distance [lindex $path $i] [lindex $path [expr {$i + 1}]]]
  }
  return [list [lrange $names 1 end-1] $length]
}

# Find the cfg_clk chain nearest the new flops
set flops [lmap name $eco_new_registers {eco1_inst $block $name}]
set sum_x 0
set sum_y 0
foreach inst $flops {
  lassign [eco1_center $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set middle [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
set chosen ""
set chains [dict create]
for {set chain 8} {$chain < 16} {incr chain} {
  set members [eco1_chain $block "scan_in\[$chain\]"]
  dict set chains $chain $members
  foreach inst $members {
    set distance [eco1_distance $middle [eco1_center $inst]]
    if {$chosen eq "" || $distance < $nearest} {
      set chosen $chain
      set nearest $distance
    }
  }
}
set members [dict get $chains $chosen]
set length_before [llength $members]

# Insert the new flops between the two neighbours in the chain that cost the least wire
set best ""
for {set i 0} {$i < [llength $members] - 1} {incr i} {
  set from [lindex $members $i]
  set to [lindex $members [expr {$i + 1}]]
  lassign [eco1_order [eco1_center $from] $flops [eco1_center $to]] order length
  set cost [expr {$length - [eco1_distance [eco1_center $from] [eco1_center $to]]}]
  if {$best eq "" || $cost < $best_cost} {
    set best $i
    set best_cost $cost
    set best_order $order
  }
}
set from [lindex $members $best]
set to [lindex $members [expr {$best + 1}]]
set tail [$to findITerm SI]
set net [$tail getNet]
$tail disconnect
lappend eco_touched_nets [$net getName]
foreach inst $best_order {
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    $si disconnect
  }
  $si connect $net
  set net [[$inst findITerm QN] getNet]
}
$tail connect $net
set length_after [llength [eco1_chain $block "scan_in\[$chosen\]"]]
puts [format "ECO 1 scan: chain %d takes the new flops between %s and %s, %d flops before, %d after, %.1f um of path added" \
  $chosen [string map {\\ {}} [$from getName]] [string map {\\ {}} [$to getName]] $length_before $length_after \
  [ord::dbu_to_microns $best_cost]]

# Put each new flop's SE on the enable tree's nearest leaf net, at most 24 loads a net
set enable [[$block findBTerm scan_en] getNet]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $flops $inst] >= 0} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL" && $net ne $enable} {
    lappend leaves [list $net [eco1_center $inst]]
  }
}
foreach inst $flops {
  set here [eco1_center $inst]
  set ranked [lsort -integer -index 1 [lmap leaf $leaves {list [lindex $leaf 0] [eco1_distance $here [lindex $leaf 1]]}]]
  set target ""
  foreach entry $ranked {
    set net [lindex $entry 0]
    if {[llength [$net getITerms]] <= 24} {
      set target $net
      break
    }
  }
  if {$target eq ""} {
    error "ECO 1 scan: no leaf of the enable tree has room for [$inst getName]"
  }
  set se [$inst findITerm SE]
  $se disconnect
  $se connect $target
  lappend eco_touched_nets [$target getName]
}
puts "ECO 1 scan: SE of [llength $flops] new flops on [llength [lsort -unique [lmap inst $flops {[[$inst findITerm SE] getNet] getName}]]] leaf nets of the enable tree"

# List every chain as the stitching does
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain clock      flops  inverts  first .. last"
for {set chain 0} {$chain < 16} {incr chain} {
  set members [eco1_chain $block "scan_in\[$chain\]"]
  set first [string map {\\ {}} [[lindex $members 0] getName]]
  set last [string map {\\ {}} [[lindex $members end] getName]]
  puts $report [format "%-5d %-10s %5d  %-8s %s .. %s" $chain [expr {$chain < 8 ? "fabric_clk" : "cfg_clk"}] \
    [llength $members] [expr {[llength $members] % 2 ? "yes" : "no"}] $first $last]
}
close $report

eco1_save_lists $::env(RESULTS_DIR)/6_eco1_2_place.tcl
orfs_write_db $::env(RESULTS_DIR)/6_eco1_2_place.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco1_2_place.sdc
