# ECO 1 timing repair, route and fill

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO1_DIR)/common.tcl
eco1_load_timing 6_eco1_3_route
source $::env(RESULTS_DIR)/6_eco1_3_route.tcl
source $::env(FABRIC_DIR)/route.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set violators [eco1_report_timing before]
puts "ECO 1 repair: before, [eco1_count_slvt $block]"

# Note every cell's master and place, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Hold the unchanged design still: only the new cells may be sized. Setup
# repair may buffer the new nets and the old ones that gained a load, to
# take the new load off the old paths. Hold repair may buffer only the nets
# that new cells drive and the scan inputs of the new flops, so that it
# cannot reach the old end points behind a touched net.
set free_cells [dict create]
foreach name $eco_added_cells {
  dict set free_cells $name 1
}
set hold_nets [dict create]
foreach name $eco_added_cells {
  foreach iterm [[eco1_inst $block $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal] || ([lsearch -exact $eco_new_registers $name] >= 0 && [[$iterm getMTerm] getName] eq "SI")} {
      dict set hold_nets [$net getName] 1
    }
  }
}
set setup_nets $hold_nets
foreach name [concat $eco_new_nets $eco_touched_nets] {
  dict set setup_nets $name 1
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $free_cells [$inst getName]] && [eco1_is_logic [$inst getMaster]]} {
    lappend held_cells [$inst getName]
  }
}

proc eco1_held_nets {block free} {
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $free [$net getName]] && [$net getSigType] eq "SIGNAL"} {
      lappend held [$net getName]
    }
  }
  return $held
}

# Repair limits, then setup, then hold, at the flow's margins
global_route -start_incremental
set_dont_touch $held_cells
if {$violators > 0} {
  set held_nets [eco1_held_nets $block $setup_nets]
  set_dont_touch $held_nets
  repair_design
  unset_dont_touch $held_nets
}
set held_nets [eco1_held_nets $block $setup_nets]
puts "ECO 1 repair: setup, [llength $held_cells] cells and [llength $held_nets] nets held"
set_dont_touch $held_nets
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
unset_dont_touch $held_nets
set held_nets [eco1_held_nets $block $hold_nets]
puts "ECO 1 repair: hold, [llength $held_cells] cells and [llength $held_nets] nets held"
set_dont_touch $held_nets
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_dont_touch [concat $held_cells $held_nets]

# Find the new and changed cells, and fail on a changed old cell
set added {}
set changed {}
set resized_old 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
    if {![dict exists $free_cells $name]} {
      incr resized_old
    }
  }
}
puts "ECO 1 repair: [llength $added] cells added, [llength $changed] new cells sized or moved,\
  $resized_old unchanged cells sized or moved"
if {$resized_old > 0} {
  error "ECO 1 repair: the repair changed $resized_old cells of the released top"
}

# Legalise the new and changed cells with every other cell locked
set moving [dict create]
foreach inst [concat $added $changed] {
  dict set moving $inst 1
}
set statuses [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $moving $inst] && [$inst isPlaced] && ![$inst isFixed]} {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose

# Route again the nets of every cell that the repair added, sized or moved
set rerouted [dict create]
foreach inst [dict keys $moving] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted [$net getName] 1
  }
}
global_route -end_incremental
puts "ECO 1 repair: [dict size $rerouted] nets to route again"
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco1_4_repair_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
eco1_check_route $::env(REPORTS_DIR)/6_eco1_4_repair_drc.rpt repair

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the result on its new extraction
eco1_extract 6_1_fill
set violators [eco1_report_timing after]
puts "ECO 1 repair: after, [eco1_count_slvt $block]"
if {$violators > 0} {
  error "ECO 1 repair: $violators slew and capacitance violators"
}

lappend eco_added_cells {*}[lmap inst $added {$inst getName}]
eco1_save_lists $::env(RESULTS_DIR)/6_1_fill.tcl
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
