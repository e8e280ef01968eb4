# Fabric synthesis

# Arguments: RTL file list, SDC, tile timing view, netlist, report folder
lassign $argv file_list sdc_file tile_lib netlist reports
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $reports

# Read the slow corner, LVT first so that it sets the flops and clock buffers
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $tile_lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $platform/setRC.tcl

# Keep to the cells that layout may use, and to flops that have a scan twin.
# The flop with clear stays free for the asynchronous stages of the reset
# synchronisers, which are the only registers that ask for it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set_layout_estimate -figures {leak_price 0.3}

# Keep every register of the source under its own name, as the sign-off checks pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL; the tile is a black box bound to its timing view
set files {}
set list_in [open $file_list]
foreach line [split [read $list_in] "\n"] {
  set line [string trim $line]
  if { $line != "" } {
    lappend files $line
  }
}
close $list_in
set_thread_count 8
read_rtl -top efpga_fabric -blackbox efpga_tile {*}$files

# Optimise across the units but group the cells back into them, so that
# every cell carries its unit's name for the placement regions. The
# identifier copies keep their borders, or their read bus, one chain of 16
# wires west along the spine, becomes 128 wires into the register port.
set_keep_hierarchy -all -across efpga_region_id

# Read the constraints with a / behind each unit's name
#
# The constraints name cells of the flat netlist, whose levels are joined by
# dots, but a kept module is separated from its cells by a / here, so a copy
# with the unit boundaries rewritten is read instead.
set sdc_in [open $sdc_file]
set kept_sdc $reports/[file tail $sdc_file]
set sdc_out [open $kept_sdc w]
while { [gets $sdc_in line] >= 0 } {
  if { [regexp {get_(pins|cells)} $line] } {
    set line [regsub -all {([A-Za-z_*])\.([A-Za-z_*])} $line {\1/\2}]
  }
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out
read_sdc -read_dir /opt/signoff $kept_sdc

# Keep every clock gate of the source, also one whose enable is shared
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $reports/stages

write_netlist -flat -paths $netlist
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
write_register_record $reports/registers.tsv
