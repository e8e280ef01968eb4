# ECO 1 shared procedures

proc eco1_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO 1: no instance $name"
  }
  return $inst
}

proc eco1_is_logic {master} {
  if {[$master isBlock]} {
    return 1
  }
  set name [$master getName]
  return [expr {[$master getType] eq "CORE" && ![string match {FILLER*} $name] && ![string match {DECAP*} $name] \
    && ![string match {TAPCELL*} $name]}]
}

# Count the cells that the netlist lists, tiles included
proc eco1_count_cells {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[eco1_is_logic [$inst getMaster]]} {
      incr count
    }
  }
  return $count
}

proc eco1_count_slvt {block} {
  set count 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![eco1_is_logic $master]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr count
    }
  }
  return [format "%d of %d cells SLVT (%.2f%%)" $count $cells [expr {100.0 * $count / $cells}]]
}

# Keep the lists of new cells and touched nets for the steps that follow
proc eco1_save_lists {file} {
  set out [open $file w]
  foreach name {eco_added_cells eco_new_registers eco_new_gates eco_new_nets eco_touched_nets eco_removed_cells} {
    puts $out [list set $name [lsort -unique [set ::$name]]]
  }
  close $out
}

# Time a step in both modes at both corners, clocks propagated, on its
# extracted wires. The constraints are read again with the tree built, so
# that the port budgets count from the mean arrival with the new flops in.
proc eco1_load_timing {stage} {
  load_design $stage.odb $stage.sdc
  set ::clock_tree_built 1
  set_mode func
  read_sdc $::env(FUNC_SDC_FILE)
  set_propagated_clock [all_clocks]
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
  eco1_extract $stage
}

# Extract the wires and read them for each scene
proc eco1_extract {stage} {
  set spef $::env(OBJECTS_DIR)/$stage.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene {slow fast shift_slow shift_fast} {
    read_spef -corner $scene $spef
  }
}

# Print setup and hold of each mode and corner, and count the limit violators
proc eco1_report_timing {label} {
  foreach scene {slow fast shift_slow shift_fast} {
    puts [format "ECO 1 timing %s: %-10s setup %7.1f ps, hold %7.1f ps" $label $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  set violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "ECO 1 timing $label: $violators slew and capacitance violators"
  return $violators
}

# Fail on violations left by the router or on an unrouted net
proc eco1_check_route {report label} {
  if {[file size $report] > 0} {
    error "ECO 1 $label: the router left violations, see $report"
  }
  if {![design_is_routed]} {
    error "ECO 1 $label: some nets are not routed"
  }
  set antennas [check_antennas]
  if {$antennas > 0} {
    error "ECO 1 $label: $antennas antenna violations"
  }
  puts "ECO 1 $label: every net routed, no violation, no antenna violation"
}
