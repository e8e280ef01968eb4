# Tile views for the top

# Take one corner a session, as with several loaded every view takes the
# slow corner's clock-to-output, which hides hold misses at the top
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)

# Read the corner's libraries, the routed tile and its wires
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_db $::env(VIEWS_DB)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/efpga_tile_$corner.spef
read_spef $out/efpga_tile_$corner.spef

# Time the tile behind its tree, and read the wires again after the
# constraints' loads. The model holds the tree's own delay but no source
# latency.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $out/efpga_tile_$corner.spef
set_clock_latency -source 0 [all_clocks]
puts [format "Tile views: %s, setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# Write the views, the abstract once
write_timing_model -library_name efpga_tile_$corner $out/efpga_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/efpga_tile.lef
}
