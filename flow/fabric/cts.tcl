# Fabric clock tree repair

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean arrival
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# Add scan shift as a mode of its own at both corners. The functional
# constraints hold scan_en and test_mode still, which hides the hold paths
# of the reset bypass from repair.
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -placement

# Repair setup and hold at both corners in both modes
repair_timing_helper

# Legalise the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
