# Tile floorplan and scan check

# Holds the placed tile and the flow's settings to the floorplan and scan
# targets. It runs in the layout tool on CHECK_ODB, after the edit script
# CHECK_EDIT if one is given (a test case), and exits 1 on any miss.
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "check_floorplan: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "check_floorplan: pass  $text"
  } else {
    puts "check_floorplan: FAIL  $text"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Outline: a 1.6:1 rectangle, wider than tall. Whole rows of 0.27 um and
# sites of 0.054 um move the ratio by under 0.5%, so 1% is allowed.
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set ratio [expr {$width / $height}]
result [expr {abs($ratio - 1.6) <= 0.016}] [format "outline %.3f x %.3f um, ratio %.3f:1 (1.6 within 1%%)" $width $height $ratio]

# Utilisation: the core is sized for 54% with the synthesised cells at scan
# size. Placement adds the taps (about 0.4 points), port buffers and what
# repair inserts or upsizes, so the placed cells may fill 53.5% to 58%: more
# than 4 points of growth means that repair is fighting the timing and the
# floorplan must be looked at again. A speed grade whose grid takes more
# routing sets its own ceiling in TILE_UTILISATION_CEILING.
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILL* $name] || [string match DECAP* $name]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set utilisation [expr {100.0 * $cell_area / ([microns [$core dx]] * [microns [$core dy]])}]
set ceiling [expr {[info exists ::env(TILE_UTILISATION_CEILING)] ? $::env(TILE_UTILISATION_CEILING) : 58.0}]
result [expr {$utilisation >= 53.5 && $utilisation <= $ceiling}] [format "utilisation %.2f%% (54%% at the floorplan, 53.5%% to %g%% placed)" $utilisation $ceiling]

# SLVT share of the cells
set share [expr {100.0 * $slvt / $cells}]
result [expr {$share <= 25.0}] [format "SLVT %d of %d cells, %.1f%% (at most 25%%)" $slvt $cells $share]

# Pins on their edges
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {return south}
  if {[$box yMax] == [$die yMax]} {return north}
  if {[$box xMin] == [$die xMin]} {return west}
  if {[$box xMax] == [$die xMax]} {return east}
  return inside
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr signal_pins
  switch -glob $name {
    link_*_n* {set wanted north}
    link_*_e* {set wanted east}
    link_*_w* {set wanted west}
    default {set wanted south}
  }
  if {[edge_of $bterm] ne $wanted} {
    lappend misplaced "$name on [edge_of $bterm], not $wanted"
  }
}
result [expr {![llength $misplaced]}] "$signal_pins signal pins on their edges [join [lrange $misplaced 0 4] {, }]"

# Clocks at the middle of the south edge
foreach clock {fabric_clk cfg_clk} {
  set box [[$block findBTerm $clock] getBBox]
  set offset [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $width / 2.0}]
  result [expr {abs($offset) <= 2.0}] [format "%s %.2f um from the middle of the south edge (2 um allowed)" $clock $offset]
}

# East pin k and west pin k at one height, with opposite directions
set unpaired {}
for {set link 0} {$link < 8} {incr link} {
  foreach {east west} [list link_out_e\[$link\] link_in_w\[$link\] link_in_e\[$link\] link_out_w\[$link\]] {
    set east_pin [$block findBTerm $east]
    set west_pin [$block findBTerm $west]
    set east_box [$east_pin getBBox]
    set west_box [$west_pin getBBox]
    if {[$east_box yMin] != [$west_box yMin] || [$east_box yMax] != [$west_box yMax]
        || [$east_pin getIoType] eq [$west_pin getIoType]} {
      lappend unpaired "$east and $west"
    }
  }
}
result [expr {![llength $unpaired]}] "east and west links face each other [join $unpaired {, }]"

# Routing layers: signals on M1 to M6, supply pins on the M6 straps
set layers_ok [expr {$::env(MAX_ROUTING_LAYER) eq "M6" && $::env(MIN_ROUTING_LAYER) in {M1 M2}}]
result $layers_ok "signal routing on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (within M1 to M6, top M6)"
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
      } elseif {[[$box getTechLayer] getRoutingLevel] > 6} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result [expr {![llength $high_pins]}] "no signal pin above M6 [join [lrange $high_pins 0 4] {, }]"
result [expr {[lsort -unique $supply_layers] eq "M6"}] "supply pins on [lsort -unique $supply_layers] (M6 straps)"
set strap_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      # Leave out the vias and the small fills that stacked vias need
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
        lappend strap_layers [[$box getTechLayer] getName]
      }
    }
  }
}
result [expr {[lsort -unique $strap_layers] eq {M1 M2 M5 M6}}] "grid on [lsort -unique $strap_layers] (M1 and M2 rails, M5 and M6 straps)"

# Every flop a scan flop
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend plain [$inst getName]
  }
}
result [expr {![llength $plain]}] "[llength $scan_flops] flops, all scan flops [join [lrange $plain 0 4] {, }]"

# Chains: follow each from its scan_in through SI and QN, past buffers and
# inverters, to its scan_out; 0 to 3 on fabric_clk and 4 to 7 on cfg_clk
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

proc next_stage {net chain} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend found port
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master] && [lsearch -exact $seen $inst] < 0} {
        lappend seen $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set wanted [expr {$chain < 4 ? "fabric_clk" : "cfg_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set problem ""
  while {$problem eq ""} {
    set next [next_stage $net $chain]
    if {[llength $next] != 1} {
      set problem "forks or stops after $length flops"
      break
    }
    if {$next eq "port"} break
    set inst [lindex $next 0]
    if {[info exists on_chain($inst)]} {
      set problem "meets a flop twice"
      break
    }
    set on_chain($inst) $chain
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ne $wanted} {
      set problem "holds [$inst getName] on $clock"
      break
    }
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  incr stitched $length
  result [expr {$problem eq ""}] "chain $chain on $wanted, $length flops $problem"
}
result [expr {$stitched == [llength $scan_flops]}] "$stitched of [llength $scan_flops] scan flops on the eight chains"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
