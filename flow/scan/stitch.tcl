# Scan chain stitching

# Each clock has four chains, scan_in and scan_out 0 to 3 on fabric_clk and 4
# to 7 on cfg_clk, so no chain mixes clocks. Each clock's flops are cut by x into
# four strips of equal count, west to east. A chain enters at the south-west
# of its strip, snakes north through the strip's west half and back south
# through its east half, and leaves at the south again, where its pins are.
# Every scan flop has only QN, so each stage inverts.

# The flow sources this file inside a procedure, so the shared names are made global
global block band_height
set block [ord::get_db_block]
set band_height [ord::microns_to_dbu 2.16]
set chain_base {fabric_clk 0 cfg_clk 4}

# Place once without timing where the flow has left the cells unplaced, as it
# skips its own placement before the pins when every pin is fixed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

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

# Sort the scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_base $clock]} {
    utl::error FLW 904 "Scan flop [$inst getName] has no clock of a chain (clock '$clock')"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# Order a half strip in bands, snaking north or south
proc snake {members north} {
  global band_height
  set rows {}
  foreach member $members {
    lappend rows [list [expr {[lindex $member 2] / $band_height}] {*}$member]
  }
  set order {}
  set flip 0
  set bands [lsort -integer -unique [lmap row $rows {lindex $row 0}]]
  if {!$north} {
    set bands [lreverse $bands]
  }
  foreach band $bands {
    set in_band [lsort -integer -index 2 [lsearch -all -inline -index 0 $rows $band]]
    if {$flip} {
      set in_band [lreverse $in_band]
    }
    foreach row $in_band {
      lappend order [lindex $row 1]
    }
    set flip [expr {!$flip}]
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

# Remove what drove a net before, back through cells that nothing else reads
proc remove_driver {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers > 0 || $driver eq ""} {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Stitch each strip into one chain
set report {}
dict for {clock members} $flops {
  set members [lsort -integer -index 1 $members]
  set count [llength $members]
  for {set strip 0} {$strip < 4} {incr strip} {
    set chain [expr {[dict get $chain_base $clock] + $strip}]
    set part [lrange $members [expr {$strip * $count / 4}] [expr {($strip + 1) * $count / 4 - 1}]]
    set half [expr {[llength $part] / 2}]
    set order [concat [snake [lrange $part 0 [expr {$half - 1}]] 1] [snake [lrange $part $half end] 0]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [pin_net [$inst findITerm QN] "[$inst getName].scan_out"]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_driver $old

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
puts "Scan chains:\n[join [lsort -dictionary $report] "\n"]"
