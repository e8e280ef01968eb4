# Tile grid cost figures

# Read one stage, for scripts/grid_cost.py
read_db $::env(GRID_COST_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set out $::env(GRID_COST_OUT)
file mkdir $out
set stage [file rootname [file tail $::env(GRID_COST_ODB)]]
puts "grid_cost: $stage of $::env(GRID_COST_ODB) into $out"

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Write the cells with their master, area and centre
set file [open $out/cells.tsv w]
puts $file "name\tmaster\tarea\tx\ty"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILL* [$master getName]]} continue
  set box [$inst getBBox]
  puts $file [format "%s\t%s\t%.6f\t%.3f\t%.3f" [$inst getName] [$master getName] \
    [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}] \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  incr count
}
close $file
puts "grid_cost: $count cells"

# Write each signal net's pin box and routed length by layer, where it is routed
set layers {M1 M2 M3 M4 M5 M6}
set file [open $out/nets.tsv w]
puts $file "name\tpins\thpwl\t[join $layers \t]"
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} continue
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set lengths [dict create]
  foreach layer $layers {
    dict set lengths $layer 0
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} continue
      dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
    }
  }
  puts $file [format "%s\t%d\t%.3f\t%s" [$net getName] [llength $xs] [microns $hpwl] \
    [join [lmap layer $layers {format %.3f [microns [dict get $lengths $layer]]}] \t]]
}
close $file
puts "grid_cost: $routed routed nets"

# Collect the grid's shapes by layer and kind: rails, straps, and the via
# stacks with their fill, which stand where the M2 rails meet the M5 straps
set shapes [dict create]
set straps [open $out/straps.tsv w]
puts $straps "layer\tnet\txmin\tymin\txmax\tymax"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set parts [$box getViaBoxes]
        set kind stack
        foreach part $parts {
          switch [[$part getTechLayer] getName] {
            V1 {set kind rail}
            V5 {set kind strap}
          }
        }
        foreach part $parts {
          set layer [$part getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          dict lappend shapes [$layer getName] \
            [list $kind [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      switch [$box getWireShapeType] {
        DRCFILL {set kind stack}
        FOLLOWPIN {set kind rail}
        default {set kind strap}
      }
      dict lappend shapes $layer [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$kind eq "strap"} {
        puts $straps [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $layer [$net getName] \
          [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
}
close $straps

# Add up, on each routing track of M2 to M6, the length on which a wire of
# the layer's width would break its spacing to a shape of the grid, and the
# longest run that the track keeps free. A track covered by several kinds
# counts once in the total and once in each kind.
proc covered_run {intervals low_side high_side} {
  set total 0
  set free 0
  set end $low_side
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {$low > $end} {
      set free [expr {max($free, $low - $end)}]
      incr total [expr {$high - $low}]
      set end $high
    } elseif {$high > $end} {
      incr total [expr {$high - $end}]
      set end $high
    }
  }
  set free [expr {max($free, $high_side - $end)}]
  return [list $total $free]
}

set core [$block getCoreArea]
set file [open $out/tracks.tsv w]
puts $file "layer\tdirection\ttracks\ttrack_length\tkind\tcovered_length\ttouched_tracks\tbroken_tracks"
set broken_run [ord::microns_to_dbu [expr {[info exists ::env(GRID_COST_RUN)] ? $::env(GRID_COST_RUN) : 1.08}]]
foreach layer_name {M2 M3 M4 M5 M6} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [lmap y [$grid getGridY] {expr {$y >= [$core yMin] && $y <= [$core yMax] ? $y : [continue]}}]
    set low_side [$core xMin]
    set high_side [$core xMax]
  } else {
    set tracks [lmap x [$grid getGridX] {expr {$x >= [$core xMin] && $x <= [$core xMax] ? $x : [continue]}}]
    set low_side [$core yMin]
    set high_side [$core yMax]
  }
  set tracks [lsort -integer -unique $tracks]
  set span [expr {$high_side - $low_side}]
  array unset covered
  foreach item [expr {[dict exists $shapes $layer_name] ? [dict get $shapes $layer_name] : {}}] {
    lassign $item kind x_low y_low x_high y_high
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set across_low $y_low
      set across_high $y_high
      set along_low $x_low
      set along_high $x_high
    } else {
      set across_low $x_low
      set across_high $x_high
      set along_low $y_low
      set along_high $y_high
    }
    set along_low [expr {max($along_low - [$layer getSpacing], $low_side)}]
    set along_high [expr {min($along_high + [$layer getSpacing], $high_side)}]
    if {$along_high <= $along_low} continue
    foreach track $tracks {
      if {$track <= $across_low - $reach} continue
      if {$track >= $across_high + $reach} break
      lappend covered($kind,$track) [list $along_low $along_high]
      lappend covered(all,$track) [list $along_low $along_high]
    }
  }
  foreach kind {all rail strap stack} {
    set length 0
    set touched 0
    set broken 0
    foreach track $tracks {
      if {![info exists covered($kind,$track)]} continue
      lassign [covered_run $covered($kind,$track) $low_side $high_side] part free
      incr length $part
      incr touched
      if {$free < $broken_run} {
        incr broken
      }
    }
    puts $file [format "%s\t%s\t%d\t%.3f\t%s\t%.3f\t%d\t%d" $layer_name [$layer getDirection] [llength $tracks] \
      [microns [expr {wide([llength $tracks]) * $span}]] $kind [microns $length] $touched $broken]
  }
  puts "grid_cost: tracks of $layer_name counted"
}
close $file

# Write the placement regions' boxes
set file [open $out/regions.tsv w]
puts $file "region\txmin\tymin\txmax\tymax"
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $file [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" [$region getName] [microns [$box xMin]] \
      [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
close $file

# Note the core for the density map
set file [open $out/core.tsv w]
puts $file "xmin\tymin\txmax\tymax"
puts $file [format "%.3f\t%.3f\t%.3f\t%.3f" [microns [$core xMin]] [microns [$core yMin]] \
  [microns [$core xMax]] [microns [$core yMax]]]
close $file
puts "grid_cost: $stage done"
