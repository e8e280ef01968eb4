# Tile stage report

# Times a saved stage at the slow corner with placement parasitics, and
# writes its DEF and netlist beside the database.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb 2_floorplan.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/timing_$stage.txt w]

# Worst and total negative slack of each clock's paths, setup at the slow corner
foreach clock {fabric_clk cfg_clk} {
  with_output_to_variable ends {
    report_checks -path_delay max -corner slow -path_group $clock -group_path_count 100000 \
      -endpoint_path_count 1 -format end
  }
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $ends "\n"] {
    if {[regexp {^\S+( \(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> - required arrival slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  puts $report [format "%-10s setup at slow: WNS %s ps, TNS %.1f ps, %d failing endpoints" $clock $worst $total $failing]
}
puts $report ""

# Hold at the fast corner, before the clock tree
with_output_to_variable hold {report_worst_slack -min -digits 1}
puts $report "Hold before the clock tree, all corners: [string trim $hold]"
puts $report ""

# The worst paths of each clock
foreach clock {fabric_clk cfg_clk} {
  with_output_to_variable paths {
    report_checks -path_delay max -corner slow -path_group $clock -group_path_count 5 \
      -fields {capacitance slew fanout} -digits 1
  }
  puts $report $paths
}
close $report
puts [exec head -n 4 $::env(REPORTS_DIR)/timing_$stage.txt]

# Views of the stage for pictures, sign-off and the equivalence check
write_def $::env(RESULTS_DIR)/$stage.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $::env(RESULTS_DIR)/$stage.v
