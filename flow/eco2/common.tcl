# ECO 2 shared procedures

proc eco2_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO 2: no instance $name"
  }
  return $inst
}

proc eco2_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO 2: no net $name"
  }
  return $net
}

# Keep the lists of the stage for the steps that follow
proc eco2_save_lists {file} {
  set out [open $file w]
  foreach name {eco2_target eco2_old_net eco2_output eco2_cluster eco2_new_nets eco2_gates eco2_route} {
    puts $out [list set $name [set ::$name]]
  }
  close $out
}

proc eco2_read_lists {file} {
  uplevel #0 [list source $file]
}

# Read the layout from a DEF in a session of its own, with the kit's and
# the tile's views
proc eco2_read_def {def} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $def
}

# Time the layout in both modes at both corners, clocks propagated, on its
# extracted wires. The constraints are read again with the tree built, so
# that the port budgets count from the mean arrival.
proc eco2_load_timing {stage} {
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
  set spef $::env(RESULTS_DIR)/$stage.spef
  if {![file exists $spef]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  foreach scene {slow fast shift_slow shift_fast} {
    read_spef -corner $scene $spef
  }
}

# Worst setup and hold of each mode and corner, and at one pin
proc eco2_report_timing {label pin} {
  set worst {}
  foreach scene {slow fast shift_slow shift_fast} {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    set pin_slacks {}
    foreach side {max min} {
      set path [lindex [find_timing_paths -to $pin -path_delay $side -scene $scene] 0]
      if {$path eq ""} {
        error "ECO 2 timing: no $side path to [get_full_name $pin] in $scene"
      }
      lappend pin_slacks [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]]
    }
    puts [format "ECO 2 timing %s: %-10s setup %7.1f ps, hold %7.1f ps; at %s setup %s ps from %s, hold %s ps from %s" \
      $label $scene $setup $hold [get_full_name $pin] {*}$pin_slacks]
    lappend worst $setup $hold
  }
  set violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "ECO 2 timing $label: $violators slew and capacitance violators"
  return [list [tcl::mathfunc::min {*}$worst] $violators]
}
