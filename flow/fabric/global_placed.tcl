# Globally placed fabric

# Build the scan enable tree
source [file dirname $::env(FABRIC_DIR)]/scan/fabric_enable_tree.tcl

# Release the units' regions now that their cells stand in their areas.
# A region keeps every other cell out, so the repeaters, hold buffers and
# rebuilt logic that later repairs add to the controller's paths could not
# go into the west strip. They piled up at the west end of the spine, under
# the frame bus, and global routing overflowed there.
set released 0
foreach region [[ord::get_db_block] getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
  incr released
}
puts "Fabric: released $released placement regions"

