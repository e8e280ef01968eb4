# Tile views for the top level

# Load one corner per session: with two loaded, the view takes the slow
# corner's clock-to-output at the fast one too
set tile_db $::env(FABRIC_TILE_DB)
set tile_sdc $::env(FABRIC_TILE_SDC)
set corner $::env(FABRIC_CORNER)
set out_dir $::env(FABRIC_TILE_VIEWS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the cell libraries of the corner
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*] {
    read_liberty $lib
  }
}

# Load the tile
read_db $tile_db
puts "Tile views: [file tail $tile_db], corner $corner"

# Read the constraints without their driving cells and derates
#
# The timing model would otherwise count the driver of the clock port into
# every arc, and the top would see hold some 25 ps better than it is. The
# top applies its own 5% derate to the model's arcs, so the tile's must not
# be counted in them twice.
file mkdir $out_dir
set stripped $out_dir/efpga_tile_views.sdc
set in [open $tile_sdc]
set out [open $stripped w]
while { [gets $in line] >= 0 } {
  if { ![string match "*set_driving_cell*" $line] && ![string match "*set_timing_derate*" $line] } {
    puts $out $line
  }
}
close $in
close $out
read_sdc $stripped
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Time the tile as placed
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst isPlaced] && ![[$inst getMaster] isEndCap] } {
    set placed 1
    break
  }
}
if { $placed } {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Write the views
write_timing_model -library_name efpga_tile_$corner $out_dir/efpga_tile_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $out_dir/efpga_tile.lef
}
