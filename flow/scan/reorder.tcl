# Scan chain order after the clock tree

# Neighbours on a chain that hang on different leaves of the clock tree see
# the skew between those leaves and the derate on their own branches, which
# at the fast corner eats the short QN to SI path. With the tree built, each
# chain is therefore laid again leaf by leaf, so that only the step from one
# leaf's flops to the next crosses branches. Each clock keeps its four chains
# and their ports. Leaves are dealt to the chains west to east, and a chain
# runs north through the west half of its leaves and back south through the
# east half, as at global placement. The flow sources this file inside a
# procedure, so the shared names are made global.
global block
set block [ord::get_db_block]
set chain_base {fabric_clk 0 cfg_clk 4}

# Follow a clock net back through clock gates and buffers to its port
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Walk a leaf's flops from the one nearest a point, always to the nearest left
proc walk {members at} {
  set order {}
  lassign $at x y
  while {[llength $members]} {
    set best 0
    set best_distance -1
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $members $best]
    lappend order $member
    lassign [lrange $member 1 2] x y
    set members [lreplace $members $best $best]
  }
  return $order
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

# The branch of a flop: the driver of the leaf buffer's input, so that the
# flops of one clock gate, or of one buffer above the leaves, share it
proc branch {clock_net} {
  set leaf [net_driver $clock_net]
  if {$leaf eq "" || ![is_buffer $leaf]} {
    return [$clock_net getName]
  }
  set above [[$leaf findITerm A] getNet]
  if {[llength [$above getBTerms]]} {
    return [$above getName]
  }
  return [[net_driver $above] getName]
}

# Sort the scan flops by clock, with the branch that clocks each
set flops [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [clock_root $clock_net]
  if {![dict exists $chain_base $clock]} {
    utl::error FLW 905 "Scan flop [$inst getName] has no clock of a chain (clock '$clock')"
  }
  lassign [$inst getLocation] x y
  set arrival [get_property [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/CLK"] arrival_min_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 906 "Scan flop [$inst getName] has no clock arrival"
  }
  dict lappend flops $clock [list $inst $x $y [branch $clock_net] [$clock_net getName] $arrival]
  lappend scan_flops $inst
}

# Find where each chain enters and leaves: the net that reaches its first
# scan input past the port's buffer, and the pin that drives scan_out
proc chain_head {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
}

proc chain_tail {chain} {
  global block
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set driver [net_driver $net]
  if {$driver ne "" && [is_buffer $driver]} {
    return [$driver findITerm A]
  }
  return $port
}

set heads {}
set tails {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend heads [chain_head $chain]
  lappend tails [chain_tail $chain]
}

# Measure the old order's wire from each scan input back to the flop that drives it
proc step_length {from to} {
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}
set old_length 0
foreach inst $scan_flops {
  set driver [net_driver [[$inst findITerm SI] getNet]]
  if {$driver ne "" && [string match SDF* [[$driver getMaster] getName]]} {
    incr old_length [step_length $driver $inst]
  }
}

# Fit the step model's three bases to the old order's steps on this tree
#
# The bases depend on the tree's own skew between leaves and branches, which
# moves with the placement: one fit made on another tree left ten times the
# short steps that it foretold. The old order's direct steps from flop to
# flop are timed at FF, and each base is the mean of their slack less the
# arrival and distance terms, by relation.
set facts [dict create]
dict for {clock members} $flops {
  foreach member $members {
    dict set facts [lindex $member 0] $member
  }
}
with_output_to_variable ends {
  report_checks -path_delay min -scene fast -to [get_pins -hierarchical */SI] -group_path_count 100000 \
    -endpoint_path_count 1 -format end
}
set measured [dict create]
foreach line [split $ends "\n"] {
  if {[regexp {^(\S+)/SI \(SDF\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> name slack]} {
    dict set measured $name $slack
  }
}
set sums {leaf 0.0 branch 0.0 across 0.0}
set counts {leaf 0 branch 0 across 0}
set um [ord::microns_to_dbu 1.0]
foreach inst $scan_flops {
  set name [string map {\\ {}} [$inst getName]]
  set driver [net_driver [[$inst findITerm SI] getNet]]
  if {$driver eq "" || ![dict exists $facts $driver] || ![dict exists $measured $name]} continue
  lassign [dict get $facts $driver] - x0 y0 group0 leaf0 arrival0
  lassign [dict get $facts $inst] - x1 y1 group1 leaf1 arrival1
  if {$leaf0 eq $leaf1} {
    set relation leaf
  } elseif {$group0 eq $group1} {
    set relation branch
  } else {
    set relation across
  }
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($um)}]
  set rest [expr {[dict get $measured $name] - 1.15 * ($arrival0 - $arrival1) - 0.5 * $distance}]
  dict set sums $relation [expr {[dict get $sums $relation] + $rest}]
  dict incr counts $relation
}
set bases {leaf 15.8 branch 12.3 across 5.6}
foreach relation {leaf branch across} {
  if {[dict get $counts $relation] >= 20} {
    dict set bases $relation [expr {[dict get $sums $relation] / [dict get $counts $relation]}]
  }
}
puts [format "Scan chains: step bases %.1f ps on one leaf, %.1f ps on one branch and %.1f ps across branches, from %d, %d and %d steps" \
  [dict get $bases leaf] [dict get $bases branch] [dict get $bases across] \
  [dict get $counts leaf] [dict get $counts branch] [dict get $counts across]]

# Take every scan input and chain end off its net, and remove the buffers
# that only the old order needed
set old_nets {}
foreach inst $scan_flops {
  set iterm [$inst findITerm SI]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
}
foreach tail $tails {
  lappend old_nets [$tail getNet]
  $tail disconnect
}
set removed 0
foreach net [lsort -unique $old_nets] {
  while {$net ne "NULL" && ![llength [$net getBTerms]] && $net ni $heads} {
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    set driver [net_driver $net]
    if {$readers > 0 || $driver eq "" || ![is_buffer $driver]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
}

# Lay each clock's four chains west to east, each from its south end by
# the nearest flop whose scan path keeps its hold slack. The slack of a step
# from A to B at the fast corner is estimated from the placed tree as
#   base + 1.15 (early arrival at A - early arrival at B) + 0.5 ps/um x distance
# with the bases fitted above (15.8 ps on one leaf, 12.3 ps on two leaves of
# one branch and 5.6 ps across branches on the tree where the terms were
# first fitted to 4,385 scan paths, 3.4 ps rms).
# A step under 15 ps counts as 20 um of wire, about the cost of the buffers
# it would take. The 15 ps cover the repair's 6 ps hold margin, the fit's
# error and the 5 to 6 ps that steps across branches lose from the tree's
# estimate to global route, where most of their buffers went in at 9 ps.
set step_least 15.0
set step_penalty [ord::microns_to_dbu 20.0]
set report {}
set crossings 0
set new_length 0
dict for {clock members} $flops {
  set members [lsort -integer -index 1 $members]
  set count [llength $members]
  for {set strip 0} {$strip < 4} {incr strip} {
    set chain [expr {[dict get $chain_base $clock] + $strip}]
    set left [lrange $members [expr {$strip * $count / 4}] [expr {($strip + 1) * $count / 4 - 1}]]

    # Start at the flop nearest the south edge
    set first 0
    set index 0
    foreach member $left {
      if {[lindex $member 2] < [lindex $left $first 2]} {
        set first $index
      }
      incr index
    }
    set order {}
    set short 0
    while {[llength $left]} {
      set current [lindex $left $first]
      lappend order [lindex $current 0]
      set left [lreplace $left $first $first]
      if {![llength $left]} {
        break
      }
      lassign $current inst x y group leaf arrival
      set best_cost -1
      set index 0
      foreach member $left {
        set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
        if {[lindex $member 4] eq $leaf} {
          set base [dict get $bases leaf]
        } elseif {[lindex $member 3] eq $group} {
          set base [dict get $bases branch]
        } else {
          set base [dict get $bases across]
        }
        set slack [expr {$base + 1.15 * ($arrival - [lindex $member 5]) + 0.5 * $distance / $um}]
        set cost [expr {$slack < $step_least ? $distance + $step_penalty : $distance}]
        if {$best_cost < 0 || $cost < $best_cost} {
          set best_cost $cost
          set first $index
          set best_slack $slack
        }
        incr index
      }
      if {$best_slack < $step_least} {
        incr short
      }
    }
    incr crossings $short

    # Stitch
    set net [lindex $heads $chain]
    set previous ""
    foreach inst $order {
      if {$previous ne ""} {
        incr new_length [step_length $previous $inst]
      }
      set previous $inst
      [$inst findITerm SI] connect $net
      set net [pin_net [$inst findITerm QN] "[$inst getName].scan_out"]
    }
    [lindex $tails $chain] connect $net

    set first [string map {\\ {}} [[lindex $order 0] getName]]
    set last [string map {\\ {}} [[lindex $order end] getName]]
    set inverts [expr {[llength $order] % 2 ? "yes" : "no"}]
    lappend report [format "%-5d %-10s %5d  %-8s %s .. %s" $chain $clock [llength $order] $inverts $first $last]
  }
}

# Report the chains
set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file "chain clock      flops  inverts  first .. last"
puts $file [join [lsort -dictionary $report] "\n"]
close $file
puts [format "Scan chains after the clock tree: %d steps estimated under %.0f ps, %d buffers of the old order removed, flop to flop %.0f um (was %.0f um)" \
  $crossings $step_least $removed [expr {$new_length / double([$block getDbUnitsPerMicron])}] [expr {$old_length / double([$block getDbUnitsPerMicron])}]]
puts [join [lsort -dictionary $report] "\n"]
