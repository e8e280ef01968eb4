# Fabric timing summary

# Setup and hold of each path group at both corners for the stage
# TIMING_STAGE, clocks propagated, with the parasitics that the stage has
source $::env(FABRIC_DIR)/stage.tcl
set stage $::env(TIMING_STAGE)
set parasitics [fabric_load_stage $stage]

set report [open $::env(REPORTS_DIR)/fabric_timing_$stage.txt w]
puts $report "Stage $stage, clocks propagated, parasitics by $parasitics"
puts $report ""
puts $report [format "%-14s %-5s %-5s %9s %10s %8s" group corner check "WNS (ps)" "TNS (ps)" failing]

# Sum up each group's ends
set groups [concat [lmap clock [all_clocks] {get_name $clock}] [list asynchronous "path delay"]]
foreach corner {slow fast} {
  foreach side {max min} {
    foreach group $groups {
      if {[catch {find_timing_paths -path_delay $side -scene $corner -path_group [list $group] \
                    -group_path_count 100000 -endpoint_path_count 1} ends] || ![llength $ends]} {
        continue
      }
      set slacks [lmap end $ends {get_property $end slack}]
      set failing [lsearch -all -inline -regexp $slacks {^-}]
      puts $report [format "%-14s %-5s %-5s %9.1f %10.1f %8d" $group $corner [dict get {max setup min hold} $side] \
        [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ 0.0 {*}$failing] [llength $failing]]
    }
  }
}
puts $report ""

# Limits and the worst paths
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $report "Slew, capacitance and fanout violators:\n[string trim $limits]\n"
with_output_to_variable area {report_design_area}
puts $report [string trim $area]
puts $report ""
foreach corner {slow fast} side {max min} {
  with_output_to_variable paths {
    report_checks -path_delay $side -scene $corner -group_path_count 2 -fields {capacitance slew fanout} -digits 1
  }
  puts $report $paths
}
close $report
puts [exec sed -n 1,24p $::env(REPORTS_DIR)/fabric_timing_$stage.txt]
