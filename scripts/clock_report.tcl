# Clock tree report

# Load the stage CLOCK_STAGE behind its tree
source $::env(SCRIPTS_DIR)/load.tcl
source flow/tile/parasitics.tcl
set stage $::env(CLOCK_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
set parasitics [stage_parasitics]
puts "clock_report: $stage, parasitics by $parasitics"

# Tabulate insertion delay and skew at each clock's registers, at the slow
# and the fast corner
set report [open $::env(REPORTS_DIR)/clocks_$stage.txt w]
puts $report "Clock trees of $stage, parasitics by $parasitics, times in ps"
puts $report ""
puts $report [format "%-11s %-6s %9s %8s %8s %8s %8s %10s" clock corner registers earliest mean latest skew "off mean"]

set failures 0
set slew_rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  if {![llength $pins]} {
    puts "clock_report: FAIL  $name reaches no register"
    incr failures
    continue
  }
  foreach corner {slow fast} {
    # Take each register's latency midway between its early and late
    # arrival of the rising edge, as the port budgets take it
    set latencies {}
    foreach pin $pins {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {![regexp "\\($name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        puts "clock_report: FAIL  no rising arrival of $name at [get_full_name $pin] ($corner)"
        incr failures
        continue
      }
      lappend latencies [expr {($early + $late) / 2.0}]
    }
    if {![llength $latencies]} continue

    # Sum up insertion delay and skew
    set earliest [tcl::mathfunc::min {*}$latencies]
    set latest [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set off [expr {max($latest - $mean, $mean - $earliest)}]
    puts $report [format "%-11s %-6s %9d %8.1f %8.1f %8.1f %8.1f %10.1f" $name $corner [llength $latencies] \
      $earliest $mean $latest [expr {$latest - $earliest}] $off]
  }
  lappend slew_rows [list $name [lmap pin $pins {get_property $pin slew_max}]]
}
puts $report ""

# Slew at the registers' clock pins, the worse of the two corners
puts $report [format "%-11s %8s %8s" clock "slew max" mean]
foreach row $slew_rows {
  lassign $row name slews
  puts $report [format "%-11s %8.1f %8.1f" $name [tcl::mathfunc::max {*}$slews] [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]]
}
puts $report ""

# The timer's skew between registers joined by paths, derates included. It
# counts the clock gates' enables too, which the tree reaches early.
foreach corner {slow fast} {
  foreach check {setup hold} {
    with_output_to_variable skew {report_clock_skew -$check -scene $corner -digits 1}
    puts $report "Skew between joined registers, $check at $corner:\n[string trim $skew]\n"
  }
}
close $report
puts [exec sed -n 1,12p $::env(REPORTS_DIR)/clocks_$stage.txt]
if {$failures} {
  error "clock_report: $failures failures"
}
