# Tile synthesis

lassign $argv top output_dir sdc_file threads
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $output_dir

# Read the slow corner, LVT first so that it sets the flops and clock buffers
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $platform/setRC.tcl

# Keep to the cells that layout may use, and to flops that have a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# Charge SLVT for its leakage so that it stays on the late paths
set_layout_estimate -figures {leak_price 0.3}

# Keep every register of the source under its own name, as the sign-off checks pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the switch network and the clusters as units, so that their cells
# carry the unit's name for the placement guides
set_keep_hierarchy efpga_switch_network efpga_cluster

set_thread_count $threads
read_rtl -top $top {*}$sources

# Keep every clock gate of the source, also one whose enable is shared
read_sdc -read_dir /opt/signoff $sdc_file
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $output_dir/stages

write_netlist -flat -paths $output_dir/$top.v
report_results > $output_dir/results.txt
report_cell_usage > $output_dir/cells.txt
report_estimate > $output_dir/estimate.txt
report_checks -path_count 20 > $output_dir/paths.txt
write_register_record $output_dir/registers.tsv
