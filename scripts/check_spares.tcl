# Spare cell check

# Holds the spare clusters of a placed level to its plan. It runs in the
# layout tool on CHECK_ODB, after the edit script CHECK_EDIT if one is given
# (a test case), and exits 1 on any miss or on anything it cannot read.
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "check_spares: pass  $text"
  } else {
    puts "check_spares: FAIL  $text"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Follow a clock net back through clock gates and buffers to its port
proc clock_port {net} {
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

# Walk each chain back from its end, a scan_out port or a block's scan
# input, through scan flops, buffers and inverters to a scan_in port, and
# note the flops on the way with the chain's two ends
proc chain_flops {block} {
  set ends {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend ends [list [$bterm getName] [$bterm getNet]]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[string match scan_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend ends [list "[$inst getName]/[[$iterm getMTerm] getName]" [$iterm getNet]]
      }
    }
  }
  set chains [dict create]
  foreach end $ends {
    lassign $end tail net
    set flops {}
    set head ""
    set seen [dict create]
    while {$net ne "NULL" && ![dict exists $seen $net]} {
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[string match scan_in* [$bterm getName]]} {
          set head [$bterm getName]
        }
      }
      set driver [net_driver $net]
      if {$head ne "" || $driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[string match SDF* $master]} {
        lappend flops $driver
        set net [[$driver findITerm SI] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    if {$head ne ""} {
      foreach flop $flops {
        dict set chains $flop "$head .. $tail"
      }
    }
  }
  return $chains
}

# Families of each kind's masters
set families {
  nand2 NAND2x nor2 NOR2x inv INVx aoi22 AOI22x oai21 OAI21x ao21 AO21x xor2 XOR2x
  buf BUFx flop SDFHx tielo TIELOx tiehi TIEHIx
}

# Read the layout and the plan. The level names itself in the messages,
# and its area is the core (a tile) or everything outside the block
# instances (the top).
if {[catch {
  read_db $::env(CHECK_ODB)
  if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "check_spares: applying $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
  }
  set block [ord::get_db_block]
  set level $::env(SPARE_LEVEL)
  set area $::env(SPARE_AREA)
  if {$area ni {core outside_blocks}} {
    error "SPARE_AREA is '$area', not core or outside_blocks"
  }
  set bound $::env(SPARE_BOUND)
  if {![string is double -strict $bound] || $bound <= 0} {
    error "SPARE_BOUND is '$bound'"
  }
  set clusters $::env(SPARE_CLUSTERS)
  if {![string is integer -strict $clusters] || $clusters <= 0 || $clusters > 100} {
    error "SPARE_CLUSTERS is '$clusters'"
  }
  set mix $::env(SPARE_MIX)
  if {[llength $mix] % 2} {
    error "SPARE_MIX is not pairs of kind and count"
  }
  foreach {kind count} $mix {
    if {![dict exists $families $kind] || ![string is integer -strict $count]} {
      error "SPARE_MIX holds '$kind $count'"
    }
  }
  set no_flop {}
  if {[info exists ::env(SPARE_NO_FLOP)]} {
    set no_flop [lmap number $::env(SPARE_NO_FLOP) {format %02d [scan $number %d]}]
  }
  set dont_use $::env(DONT_USE_CELLS)
} message]} {
  puts "check_spares: FAIL  cannot read the layout or the settings: $message"
  exit 1
}

if {[catch {
  # Sort the spare cells by cluster
  set spares [dict create]
  set strays {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare* $name]} continue
    if {![regexp {^spare([0-9]{2})_([a-z0-9]+)_([0-9]+)$} $name -> number kind index]
        || ![dict exists $families $kind] || [scan $number %d] >= $clusters} {
      lappend strays $name
      continue
    }
    dict lappend spares $number [list $kind $inst]
  }
  result [expr {![llength $strays]}] "$level spare cells named spare<NN>_<kind>_<i> in clusters 00 to\
    [format %02d [expr {$clusters - 1}]] [join [lrange $strays 0 4] {, }]"

  # Count each cluster's cells by kind against the plan
  set total_cells 0
  set total_area 0.0
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set number [format %02d $cluster]
    set members [expr {[dict exists $spares $number] ? [dict get $spares $number] : {}}]
    set wrong {}
    set planned 0
    foreach {kind count} $mix {
      if {$kind eq "flop" && $number in $no_flop} {
        set count 0
      }
      incr planned $count
      set found [llength [lsearch -all -index 0 -exact $members $kind]]
      if {$found != $count} {
        lappend wrong "$found $kind of $count"
      }
    }
    set cluster_area 0.0
    foreach member $members {
      lassign $member kind inst
      if {![dict exists $mix $kind]} {
        lappend wrong "unplanned [$inst getName]"
      }
      set master [$inst getMaster]
      set cluster_area [expr {$cluster_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    incr total_cells [llength $members]
    set total_area [expr {$total_area + $cluster_area}]
    result [expr {![llength $wrong]}] [format "cluster %s holds %d of %d planned cells, %.2f um2%s" \
      $number [llength $members] $planned $cluster_area [expr {[llength $wrong] ? " ([join $wrong {, }])" : ""}]]
  }
  puts [format "check_spares: %d spare cells, %.2f um2" $total_cells $total_area]

  # Masters of the kind's family, LVT, and none that layout may not use
  set wrong {}
  dict for {number members} $spares {
    foreach member $members {
      lassign $member kind inst
      set master [[$inst getMaster] getName]
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $master]} {
          set barred 1
        }
      }
      if {$barred || ![string match "[dict get $families $kind]*_ASAP7_75t_L" $master]} {
        lappend wrong "[$inst getName] is $master"
      }
    }
  }
  result [expr {![llength $wrong]}] "spare masters of their kind, LVT and not barred [join [lrange $wrong 0 4] {, }]"

  # Gates: inputs on the cluster's tie nets and output open, or used by an ECO
  set unused 0
  set used {}
  set loose {}
  set ties_wrong {}
  set held_wrong {}
  set flops {}
  dict for {number members} $spares {
    foreach member $members {
      lassign $member kind inst
      set name [$inst getName]
      set status [$inst getPlacementStatus]
      if {$kind eq "flop"} {
        lappend flops [list $number $inst]
        if {$status ne "FIRM" || [$inst isDoNotTouch]} {
          lappend held_wrong "$name $status[expr {[$inst isDoNotTouch] ? { dont_touch} : {}}]"
        }
        continue
      }
      if {$kind in {tielo tiehi}} {
        if {$status ne "FIRM" || ![$inst isDoNotTouch]} {
          lappend held_wrong "$name $status[expr {[$inst isDoNotTouch] ? {} : { free}}]"
        }
        set net "NULL"
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
          }
        }
        set wanted [expr {$kind eq "tielo" ? "spare${number}_tie_lo" : "spare${number}_tie_hi"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
          lappend ties_wrong "$name not on $wanted"
        }
        continue
      }
      set tied 1
      set open 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          if {$net ne "NULL"} {
            set open 0
          }
        } elseif {$net eq "NULL" || [$net getName] ni [list spare${number}_tie_lo spare${number}_tie_hi]} {
          set tied 0
        }
      }
      # A gate that an ECO uses has dont_touch lifted, and keeps its site
      if {$tied && $open} {
        incr unused
        if {$status ne "FIRM" || ![$inst isDoNotTouch]} {
          lappend held_wrong "$name $status[expr {[$inst isDoNotTouch] ? {} : { free}}]"
        }
      } elseif {!$open} {
        lappend used $name
        if {$status ne "FIRM"} {
          lappend held_wrong "$name $status"
        }
      } else {
        lappend loose $name
      }
    }
  }
  result [expr {![llength $ties_wrong]}] "tie cells drive their cluster's tie nets [join [lrange $ties_wrong 0 4] {, }]"
  set text "$unused spare gates with inputs tied and outputs open, [llength $used] used by an ECO"
  if {[llength $used]} {
    append text " ([join $used {, }])"
  }
  if {[llength $loose]} {
    append text ", [llength $loose] with an input off the tie nets and the output open ([join [lrange $loose 0 4] {, }])"
  }
  result [expr {![llength $loose]}] $text
  result [expr {![llength $held_wrong]}] "unused gates and tie cells FIRM and dont_touch, used gates and flops FIRM,\
    flops free [join [lrange $held_wrong 0 4] {, }]"

  # Flops: D tied or used, a clock from a port, and on a chain
  set chains [chain_flops $block]
  set wrong {}
  foreach flop $flops {
    lassign $flop number inst
    set name [$inst getName]
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    set data [[$inst findITerm D] getNet]
    set enable [[$inst findITerm SE] getNet]
    if {$clock eq ""} {
      lappend wrong "$name has no clock port"
    } elseif {![dict exists $chains $inst]} {
      lappend wrong "$name on no chain"
    } elseif {$data eq "NULL"} {
      lappend wrong "$name with D open"
    } elseif {$enable eq "NULL"} {
      lappend wrong "$name with SE open"
    } else {
      puts "check_spares: $name on $clock, chain [dict get $chains $inst][expr {[$data getName] eq "spare${number}_tie_lo" ? "" : ", used"}]"
    }
  }
  result [expr {![llength $wrong]}] "[llength $flops] spare flops clocked from a port and on a chain [join [lrange $wrong 0 4] {, }]"

  # Sites: on a row, in its orientation, on neither a fixed cell nor another spare
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
  }
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER FIXED}} {
      set box [$inst getBBox]
      lappend fixed [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set wrong {}
  dict for {number members} $spares {
    foreach member $members {
      set inst [lindex $member 1]
      set box [$inst getBBox]
      # Take any row at the cell's height, as the top has several side by side
      set on_sites 0
      foreach row [lsearch -all -inline -integer -index 0 $rows [$box yMin]] {
        if {[$box xMin] >= [lindex $row 1] && [$box xMax] <= [lindex $row 2]
            && ([$box xMin] - [lindex $row 1]) % [lindex $row 3] == 0 && [$inst getOrient] eq [lindex $row 4]} {
          set on_sites 1
        }
      }
      if {!$on_sites} {
        lappend wrong "[$inst getName] off the sites"
        continue
      }
      foreach other $fixed {
        lassign $other cell x0 y0 x1 y1
        if {$cell ne $inst && $x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
          lappend wrong "[$inst getName] on [$cell getName]"
        }
      }
    }
  }
  result [expr {![llength $wrong]}] "spare cells on free sites of the rows [join [lrange $wrong 0 4] {, }]"

  # Centre of each cluster
  set centres {}
  dict for {number members} $spares {
    set xs [lmap member $members {lindex [centre [lindex $member 1]] 0}]
    set ys [lmap member $members {lindex [centre [lindex $member 1]] 1}]
    lappend centres [list $number [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  if {![llength $centres]} {
    error "no spare cluster found"
  }

  # Cells of the area: placed standard cells with a signal pin, less the spares
  set core [$block getCoreArea]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  set worst -1.0
  set worst_cell ""
  set worst_cluster ""
  set counted 0
  set signal_masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || ![$inst isPlaced] || [string match spare* [$inst getName]]} continue
    set name [$master getName]
    if {![dict exists $signal_masters $name]} {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      dict set signal_masters $name $signals
    }
    if {![dict get $signal_masters $name]} continue
    lassign [centre $inst] x y
    if {$area eq "core"} {
      if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} continue
    } else {
      set inside 0
      foreach box $blocks {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set inside 1
          break
        }
      }
      if {$inside} continue
    }
    incr counted
    set nearest -1.0
    foreach item $centres {
      lassign $item number cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
        set cluster $number
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
      set worst_cluster $cluster
    }
  }
  if {!$counted} {
    error "no placed standard cell in the area '$area'"
  }
  set worst [expr {$worst / [$block getDbUnitsPerMicron]}]
  result [expr {$worst <= $bound}] [format "%s cells within %g um of a cluster centre: worst %.2f um, %s to cluster %s, over %d cells" \
    $level $bound $worst [string map {\\ {}} $worst_cell] $worst_cluster $counted]
} message]} {
  puts "check_spares: FAIL  cannot read the spare cells: $message"
  exit 1
}

if {$failures} {
  puts "check_spares: $failures checks failed"
  exit 1
}
puts "check_spares: all checks passed"
