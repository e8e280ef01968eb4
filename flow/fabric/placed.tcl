# Placed fabric outputs

# Write the layout for other tools, which cannot read the database
write_def $::env(RESULTS_DIR)/3_5_place_dp.def

# Report timing per clock
set report $::env(REPORTS_DIR)/fabric_placed_timing.rpt
set out [open $report w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [get_property [lindex [find_timing_paths -path_group $name -path_delay max] 0] slack]
  set failing [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr { $total + [get_property $path slack] }]
  }
  set line [format "clock %s worst slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" \
    $name $worst $total [llength $failing]]
  puts $out $line
  puts "Fabric: $line"
}
close $out
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS_DIR)/fabric_placed_paths.rpt
