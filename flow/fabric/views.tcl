# Fabric views for the chip

# Take one corner a session, as with several loaded every view takes the
# slow corner's clock-to-output
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)

# Read the corner's libraries and the tile's view at the same corner
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $::env(VIEWS_TILE)/efpga_tile_$corner.lib

# Read the routed top and extract its wires
read_db $::env(VIEWS_DB)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/efpga_fabric_$corner.spef
read_spef $out/efpga_fabric_$corner.spef

# Time the top behind its trees, and read the wires again after the
# constraints' loads. The model holds the trees' own delay but no source
# latency.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $out/efpga_fabric_$corner.spef
set_clock_latency -source 0 [all_clocks]
puts [format "Fabric views: %s, setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# Write the views, the abstract once
write_timing_model -library_name efpga_fabric_$corner $out/efpga_fabric_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/efpga_fabric.lef
}
