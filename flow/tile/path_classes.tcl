# Tile paths by class

# Load the stage with its parasitics
source $::env(SCRIPTS_DIR)/load.tcl
source flow/tile/parasitics.tcl
set stage $::env(CLASS_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
set parasitics [stage_parasitics]

# Name the classes by their ends
set lut_flops [get_pins -hierarchical {g_cluster*.u_cluster.g_lut*.u_lut.flop_q*/D}]
set classes [list \
  "crossbar and LUT into a LUT flop" [list -from [all_registers -clock_pins] -to $lut_flops] \
  "flop through a channel to link out" [list -to [get_ports link_out_*]] \
  "link in to its register" [list -from [get_ports link_in_*]] \
  "swap strobes and fabric reset" [list -from [get_ports {iso_clamp swap_load flop_init fabric_rst_n}]] \
  "shadow to live plane" [list -from [get_pins {u_shadow_plane.*bit_q*/CLK}]] \
  "frame ports on cfg_clk" [list -from [get_ports {frame_valid frame_index[*] frame_data[*] cfg_rst_n}]]]

# Report the worst setup at SS and hold at FF of each class
set report [open $::env(REPORTS_DIR)/path_classes_$stage.txt w]
puts $report "Stage $stage, clocks propagated, parasitics by $parasitics"
puts $report [format "%-36s %12s %12s   %s" class "setup SS" "hold FF" "worst setup end"]
foreach {name filter} $classes {
  set setup_path [find_timing_paths {*}$filter -path_delay max -scene slow -group_path_count 1]
  set hold_path [find_timing_paths {*}$filter -path_delay min -scene fast -group_path_count 1]
  set setup "-"
  set hold "-"
  set end "-"
  if {[llength $setup_path]} {
    set setup [format %.1f [expr {[get_property [lindex $setup_path 0] slack] }]]
    set end [get_full_name [get_property [lindex $setup_path 0] endpoint]]
  }
  if {[llength $hold_path]} {
    set hold [format %.1f [expr {[get_property [lindex $hold_path 0] slack] }]]
  }
  puts $report [format "%-36s %12s %12s   %s" $name $setup $hold $end]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/path_classes_$stage.txt]
