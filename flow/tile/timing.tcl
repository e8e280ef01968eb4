# Tile timing summary

# Load the stage behind its clock tree, with the parasitics that it has
source $::env(SCRIPTS_DIR)/load.tcl
source flow/tile/parasitics.tcl
set stage $::env(TIMING_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
set parasitics [stage_parasitics]

# Tabulate each clock, then all paths with the delay bounds among them,
# setup and hold at both corners
set report [open $::env(REPORTS_DIR)/timing_$stage.txt w]
puts $report "Stage $stage, clocks propagated, parasitics by $parasitics"
puts $report ""
puts $report [format "%-12s %-6s %-5s %10s %10s %8s %8s" group corner check "WNS (ps)" "TNS (ps)" failing ends]
foreach corner {slow fast} {
  foreach side {max min} {
    foreach group [concat [lmap clock [all_clocks] {get_name $clock}] all] {
      set groups [expr {$group eq "all" ? {} : [list -path_group $group]}]
      with_output_to_variable ends {
        report_checks -path_delay $side -scene $corner {*}$groups -group_path_count 100000 \
          -endpoint_path_count 1 -format end
      }
      set worst ""
      set total 0.0
      set failing 0
      set count 0
      foreach line [split $ends "\n"] {
        if {[regexp {^\S.*?\s(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)( \(\S+\))?$} $line -> required arrival slack]} {
          incr count
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
          if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
          }
        }
      }
      if {$count} {
        puts $report [format "%-12s %-6s %-5s %10s %10.1f %8d %8d" $group $corner \
          [dict get {max setup min hold} $side] $worst $total $failing $count]
      }
    }
  }
}
puts $report ""

# Add the limits, the area and the worst paths
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $report "Slew, capacitance and fanout violators:\n[string trim $limits]\n"
with_output_to_variable area {report_design_area}
puts $report [string trim $area]
puts $report ""
foreach corner {slow fast} side {max min} {
  with_output_to_variable paths {
    report_checks -path_delay $side -scene $corner -group_path_count 3 -fields {capacitance slew fanout} -digits 1
  }
  puts $report $paths
}
close $report
puts [exec sed -n 1,20p $::env(REPORTS_DIR)/timing_$stage.txt]
