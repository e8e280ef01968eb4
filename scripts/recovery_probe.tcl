# Routed recovery probe

# Load the routed tile as the routed ECO does
source $::env(SCRIPTS_DIR)/load.tcl
source flow/tile/parasitics.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
stage_parasitics
remove_fillers

proc cell_area {} {
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set total [expr {$total + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$total / 1e6}]
}

# Start the incremental route if the probe asks
if {$::env(PROBE_INCREMENTAL)} {
  global_route -start_incremental
}

# Recover at one margin, and time the result again on a fresh extraction
set area [cell_area]
set before [worst_slack -max]
repair_timing -recover_power 100 -setup_margin $::env(PROBE_MARGIN) -hold_margin 5 -verbose {*}$::env(PROBE_ARGS)
set after [worst_slack -max]
set kept [cell_area]
stage_parasitics
puts [format "recovery probe: incremental %s, margin %s ps, options '%s': area %.3f -> %.3f um2, setup %.2f -> %.2f ps on the repair's timer, %.2f ps extracted again" \
  $::env(PROBE_INCREMENTAL) $::env(PROBE_MARGIN) $::env(PROBE_ARGS) $area $kept $before $after [worst_slack -max]]
