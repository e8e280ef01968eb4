# ECO 2 route of the patched nets alone

source $::env(ECO2_DIR)/common.tcl
eco2_read_lists $::env(RESULTS_DIR)/6_eco2_1_patch.tcl
eco2_read_def $::env(RESULTS_DIR)/6_eco2_1_patch.def
set block [ord::get_db_block]

# Hold every other net where it is: its wires become special wires of a
# special net, which the routers take as fixed metal and never route. The
# routers' incremental mode would move neighbours and the clock trunks.
set route [dict create]
foreach name $eco2_route {
  set net [eco2_net $block $name]
  if {[$net getWire] ne "NULL"} {
    error "ECO 2 route: $name still has wires"
  }
  dict set route $name 1
}
set held 0
set shapes 0
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[dict exists $route [$net getName]] || $wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO 2 route: $held nets held as $shapes special shapes, [dict size $route] nets to route"

# Route the patched nets on the layers that may change
set cells [llength [$block getInsts]]
set layers [split $::env(ECO2_ROUTE_LAYERS) -]
set_routing_layers -signal $::env(ECO2_ROUTE_LAYERS)
source $::env(FABRIC_DIR)/route.tcl
global_route -verbose
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
  -or_seed $::env(OR_SEED) -verbose 1 -output_drc $::env(REPORTS_DIR)/6_eco2_2_route_drc.rpt
if {[file size $::env(REPORTS_DIR)/6_eco2_2_route_drc.rpt] > 0} {
  error "ECO 2 route: the router left violations, see $::env(REPORTS_DIR)/6_eco2_2_route_drc.rpt"
}
foreach name $eco2_route {
  if {[[eco2_net $block $name] getWire] eq "NULL"} {
    error "ECO 2 route: $name is not routed"
  }
}
if {[llength [$block getInsts]] != $cells} {
  error "ECO 2 route: the router added [expr {[llength [$block getInsts]] - $cells}] cells"
}
puts "ECO 2 route: [dict size $route] nets routed on $::env(ECO2_ROUTE_LAYERS), no violation"
write_def $::env(RESULTS_DIR)/6_eco2_2_route.def
