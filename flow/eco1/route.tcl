# ECO 1 incremental route

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO1_DIR)/common.tcl
load_design 6_eco1_2_place.odb 6_eco1_2_place.sdc
source $::env(RESULTS_DIR)/6_eco1_2_place.tcl
source $::env(FABRIC_DIR)/route.tcl
set block [ord::get_db_block]

# Route again every net that the patch touched, and the new ones
global_route -start_incremental
set destroyed 0
foreach name [concat $eco_touched_nets $eco_new_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO 1 route: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental
puts "ECO 1 route: [llength $eco_touched_nets] touched nets ($destroyed with wires taken out) and\
  [llength $eco_new_nets] new nets to route"

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco1_3_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
eco1_check_route $::env(REPORTS_DIR)/6_eco1_3_route_drc.rpt route

eco1_save_lists $::env(RESULTS_DIR)/6_eco1_3_route.tcl
orfs_write_db $::env(RESULTS_DIR)/6_eco1_3_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco1_3_route.sdc
