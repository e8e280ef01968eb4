# ECO 2 database of the spliced layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO2_DIR)/common.tcl
eco2_read_def $::env(RESULTS_DIR)/6_eco2_3_splice.def
set block [ord::get_db_block]
puts "ECO 2 load: [llength [$block getInsts]] cells and [llength [$block getNets]] nets read from 6_eco2_3_splice.def"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
