# Tile clock tree repair

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Lay the scan chains again over the built tree
source flow/scan/reorder.tcl
estimate_parasitics -placement

# Repair setup and hold at both corners. Hold is repaired on the scan
# inputs too, whose checks stand with scan_en held at 0.
repair_timing_helper

# Give back the size and threshold that the paths with slack to spare do not
# need. Sign-off has read setup 60 to 80 ps better than this stage's
# estimate, so the margin of the repair above is kept.
repair_timing -recover_power 100 -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalise the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
