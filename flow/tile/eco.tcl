# Tile routed timing and area ECO

# Load the routed tile with its extracted wires
source $::env(SCRIPTS_DIR)/load.tcl
source flow/tile/parasitics.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
stage_parasitics
set block [ord::get_db_block]

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Judge the routed timing. The ECO repairs where setup misses at either
# corner or hold keeps less than ECO_HOLD_LEAST in hand, the least that the
# top's flat timing needs.
set setup [worst_slack -max]
set hold [worst_slack -min]
set hold_least $::env(ECO_HOLD_LEAST)
set setup_keep $::env(ECO_RECOVER_SETUP)
puts [format "ECO: routed setup %.1f ps, hold %.1f ps, hold wanted %.1f ps" $setup $hold $hold_least]

# Note every cell's master and place, to find what the repair touches
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Give back the size and threshold that the earlier stages' pessimistic
# wires asked for, where setup on the extracted wires keeps ECO_RECOVER_SETUP
# in hand. The nets routed again then lose some of it.
global_route -start_incremental
# ECO_RECOVER_SETUP may list several margins: the recovery is taken back
# whole when its last step lands below the margin, so the next one is tried
# until one is kept.
proc cell_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return $area
}
foreach margin $setup_keep {
  set area [cell_area $block]
  repair_timing -recover_power 100 -setup_margin $margin -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  if {[cell_area $block] != $area} {
    puts [format "ECO: recovery kept at a margin of %s ps" $margin]
    break
  }
}

# Win back setup where the recovery left less than ECO_SETUP_LEAST in hand,
# as its last step sizes many cells at once and lands below its own margin
if {[info exists ::env(ECO_SETUP_LEAST)] && [worst_slack -max] < $::env(ECO_SETUP_LEAST)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_LEAST) -sequence sizeup,swap,vt_swap -verbose
}

# Repair at both corners on the extracted wires
if {$setup < 0 || $hold < $hold_least} {
  repair_timing_helper
}

# Place and route what a repair changed: lock the cells that it left alone,
# so that only new and resized cells move, take the wires off every net
# whose pins were added, resized or moved, route those nets, and fill
proc route_changes {block before drc_report} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added,\
    [dict size $touched] nets to route again"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) -verbose 1
  if {[file size $drc_report] > 0} {
    error "ECO: the detailed route left violations, see $drc_report"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

route_changes $block $before $::env(REPORTS_DIR)/6_eco_drc.rpt

# Judge it again
stage_parasitics
puts [format "ECO: after repair, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Size up once more on the routed wires where less than ECO_SETUP_LEAST is
# left, as the nets routed again after the recovery can take most of it
if {[info exists ::env(ECO_SETUP_LEAST)] && [worst_slack -max] < $::env(ECO_SETUP_LEAST)} {
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ECO_SETUP_LEAST) -sequence sizeup,swap,vt_swap -verbose
  route_changes $block $before $::env(REPORTS_DIR)/6_eco_drc_2.rpt
  stage_parasitics
  puts [format "ECO: after the second sizing, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}

# Mend hold once more where the recovery and the nets routed again left
# less than ECO_HOLD_LEAST, as the first hold repair ran before them
if {[info exists ::env(ECO_HOLD_AGAIN)] && [worst_slack -min] < $hold_least} {
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  route_changes $block $before $::env(REPORTS_DIR)/6_eco_drc_3.rpt
  stage_parasitics
  puts [format "ECO: after the last hold repair, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}

# Write the result as the flow's fill stage, which the final report reads
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
