# Fabric final-layout targets

# Read the final top, and apply a test case's edit if one is given
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "check_targets: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "check_targets: pass  $text"
  } else {
    puts "check_targets: FAIL  $text"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Collect the tiles and the top's own cells
set tiles {}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend tiles $inst
    continue
  }
  set name [$master getName]
  if {[regexp {^(FILL|DECAP|TAPCELL)} $name]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
result [expr {[llength $tiles] == 8}] "[llength $tiles] tiles placed"

# SLVT share of the top's own cells
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
result [expr {$cells > 0 && $share <= 25.0}] [format "SLVT %d of %d cells of the top, %.1f%% (at most 25%%)" $slvt $cells $share]

# Rows of tiles, the north one first, each from west to east
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set north {}
set south {}
foreach tile $tiles {
  if {[[$tile getBBox] yCenter] > $middle} {
    lappend north $tile
  } else {
    lappend south $tile
  }
}
set rows [lmap row [list $north $south] {
  lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row
}]
result [expr {[llength [lindex $rows 0]] == 4 && [llength [lindex $rows 1]] == 4}] \
  "[llength [lindex $rows 0]] tiles in the north row and [llength [lindex $rows 1]] in the south row (4 each)"

# Orientations: the north row upright, the south row mirrored about x
set turned {}
foreach row $rows wanted {R0 MX} {
  foreach tile $row {
    if {[$tile getOrient] ne $wanted} {
      lappend turned "[$tile getName] [$tile getOrient], not $wanted"
    }
  }
}
result [expr {![llength $turned]}] [string trim "tile orientations north R0, south MX [join $turned {, }]"]

# Channels between the tiles of a row, and the spine between the rows
set widest 0.0
set channels {}
foreach row $rows {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set width [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    lappend channels [format "%s|%s %.3f" [$west getName] [$east getName] $width]
    set widest [expr {max($widest, $width)}]
  }
}
foreach north [lindex $rows 0] south [lindex $rows 1] {
  if {$north eq "" || $south eq ""} continue
  set width [microns [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
  lappend channels [format "%s|%s %.3f" [$south getName] [$north getName] $width]
  set widest [expr {max($widest, $width)}]
}
result [expr {[llength $channels] == 10 && $widest <= 10.0}] [format "channels %.3f um at the widest (at most 10 um): %s" $widest [join $channels {, }]]

# Pin sides: the user I/O on the north edge, every other port on the west
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {return north}
  if {[$box xMin] == [$die xMin]} {return west}
  if {[$box yMin] == [$die yMin]} {return south}
  if {[$box xMax] == [$die xMax]} {return east}
  return inside
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set wanted [expr {[string match user_* [$bterm getName]] ? "north" : "west"}]
  if {[edge_of $bterm] ne $wanted} {
    lappend misplaced "[$bterm getName] on [edge_of $bterm], not $wanted"
  }
}
result [expr {$signal_pins > 0 && ![llength $misplaced]}] \
  [string trim "$signal_pins signal pins on their edges [join [lrange $misplaced 0 4] {, }]"]

# Routing layers: signals on M2 to M7, as the tiles own M1 to M6 and M8
# and M9 carry the supplies alone
set layers_ok [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}]
result $layers_ok "signal routing on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (M2 to M7)"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result [expr {![llength $high_pins]}] [string trim "no signal pin above M7 [join [lrange [lsort -unique $high_pins] 0 4] {, }]"]
set strap_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
        lappend strap_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set strap_layers [lsort -unique $strap_layers]
result [expr {"M8" in $strap_layers && "M9" in $strap_layers}] "grid on [join $strap_layers {, }] (M8 and M9 among them)"

if {$failures} {
  puts "check_targets: $failures checks failed"
  exit 1
}
puts "check_targets: all checks passed"
