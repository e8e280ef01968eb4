# Fabric scan chain stitching

# Top chain j runs from scan_in[j] through the top's own flops at its head
# into the chains of the four tiles of its row, which the netlist already
# joins west to east and ends with the AND gate on test_mode. Chains 0 to 7
# are on fabric_clk and 8 to 15 on cfg_clk. Chain j takes tile chain j % 4,
# or 4 + j % 4 on cfg_clk, in row (j % 8) / 4. The top's flops of a clock
# are split by the middle of the spine into the two rows and, west to east,
# into four strips of equal count, one for each chain of the row. Every scan
# flop has only QN, so each stage inverts.

# The flow sources this file inside a procedure, so the shared names are made global
global block
set block [ord::get_db_block]

# Follow a clock net back through clock gates and buffers to its port
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find the tiles and the middle of the spine
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(\d+)$} [$inst getName] -> region]} {
    dict set tiles $region $inst
  }
}
if {[dict size $tiles] != 8} {
  utl::error FLW 921 "Expected 8 tiles, found [dict size $tiles]"
}
set spine_y [expr {([[[dict get $tiles 0] getBBox] yMin] + [[[dict get $tiles 4] getBBox] yMax]) / 2}]

# Sort the top's scan flops by clock and row
set chain_base {fabric_clk {0 0} cfg_clk {8 4}}
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_base $clock]} {
    utl::error FLW 922 "Scan flop [$inst getName] has no clock of a chain (clock '$clock')"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {$y >= $spine_y ? 0 : 1}]
  dict lappend flops "$clock $row" [list $inst $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

# Order the flops of a chain from its start to its end by nearest
# neighbour, then improve the order by 2-opt moves with both ends held
proc chain_order {start members end} {
  set order {}
  set here $start
  set left $members
  while {[llength $left]} {
    set best 0
    set best_distance [distance $here [lindex $left 0]]
    for {set index 1} {$index < [llength $left]} {incr index} {
      set step [distance $here [lindex $left $index]]
      if {$step < $best_distance} {
        set best $index
        set best_distance $step
      }
    }
    set here [lindex $left $best]
    lappend order $here
    set left [lreplace $left $best $best]
  }

  set path [list $start {*}$order $end]
  set count [llength $path]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      for {set k [expr {$i + 2}]} {$k < $count - 1} {incr k} {
        set a [lindex $path $i]
        set b [lindex $path [expr {$i + 1}]]
        set c [lindex $path $k]
        set d [lindex $path [expr {$k + 1}]]
        if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d]} {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $k]] \
            [lrange $path [expr {$k + 1}] end]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lrange $path 1 end-1]
}

# A synchroniser's first stage or the first stage behind a reset
# synchroniser's clear must not end the top's part of a chain, where its
# output would leave for a tile
proc first_stage {inst} {
  return [regexp {(first_q|reset_sync\.early_q)} [$inst getName]]
}

# The net on a pin, made if the pin has none
proc pin_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain
set report {}
dict for {clock bases} $chain_base {
  lassign $bases base tile_base
  foreach row {0 1} {
    set members {}
    if {[dict exists $flops "$clock $row"]} {
      set members [lsort -integer -index 1 [dict get $flops "$clock $row"]]
    }
    set count [llength $members]
    set first_tile [dict get $tiles [expr {4 * $row}]]
    for {set strip 0} {$strip < 4} {incr strip} {
      set chain [expr {$base + 4 * $row + $strip}]
      set tile_chain [expr {$tile_base + $strip}]
      set part [lrange $members [expr {$strip * $count / 4}] [expr {($strip + 1) * $count / 4 - 1}]]
      if {![llength $part]} {
        utl::error FLW 923 "Chain $chain has none of the top's flops"
      }

      # Run from the west edge at the spine to the first tile's scan input
      set tile_pin [$first_tile findITerm "scan_in\[$tile_chain\]"]
      lassign [$tile_pin getAvgXY] found tile_x tile_y
      if {!$found} {
        utl::error FLW 924 "No place for [$first_tile getName]/scan_in\[$tile_chain\]"
      }
      set order [chain_order [list start 0 $spine_y] $part [list end $tile_x $tile_y]]
      set order [lmap member $order {lindex $member 0}]
      if {[first_stage [lindex $order end]]} {
        set swap [lsearch -not -all [lmap inst $order {first_stage $inst}] 1]
        if {![llength $swap]} {
          utl::error FLW 925 "Chain $chain can only end on a synchroniser's first stage"
        }
        set swap [lindex $swap end]
        set moved [lindex $order $swap]
        lset order $swap [lindex $order end]
        lset order end $moved
      }

      # Thread the flops between the port and the tile
      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      set net [$scan_in getNet]
      if {$net ne [$tile_pin getNet]} {
        utl::error FLW 926 "scan_in\[$chain\] does not drive [$first_tile getName]/scan_in\[$tile_chain\]"
      }
      $tile_pin disconnect
      foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [pin_net [$inst findITerm QN] "[$inst getName].scan_out"]
      }
      $tile_pin connect $net

      set first [string map {\\ {}} [[lindex $order 0] getName]]
      set last [string map {\\ {}} [[lindex $order end] getName]]
      set inverts [expr {[llength $order] % 2 ? "yes" : "no"}]
      lappend report [format "%-5d %-10s %5d  %-8s %s .. %s" $chain $clock [llength $order] $inverts $first $last]
    }
  }
}

# Report the chains, with the top's own flops in each
set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file "chain clock      flops  inverts  first .. last"
puts $file [join [lsort -dictionary $report] "\n"]
close $file
puts "Scan chains:\n[join [lsort -dictionary $report] "\n"]"
