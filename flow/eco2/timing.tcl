# ECO 2 timing of the start

# Time the layout that the stage starts from as the final one is timed,
# for the record of before and after
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO2_DIR)/common.tcl
eco2_read_lists $::env(RESULTS_DIR)/6_eco2_1_patch.tcl
eco2_load_timing 6_eco2_0_start
lassign $eco2_target register pin
eco2_report_timing start [get_pins [string map {\\ {}} $register]/$pin]
