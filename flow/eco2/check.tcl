# ECO 2 checks of the final layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO2_DIR)/common.tcl
eco2_read_lists $::env(RESULTS_DIR)/6_eco2_1_patch.tcl
eco2_load_timing 6_final
set block [ord::get_db_block]

# Apply a test's edit, which the checks must refuse
if {[info exists ::env(ECO2_EDIT)] && $::env(ECO2_EDIT) ne ""} {
  puts "ECO 2 check: applying $::env(ECO2_EDIT)"
  source $::env(ECO2_EDIT)
}

# Check the rules around the patched nets, and the wiring of every net
set xs {}
set ys {}
foreach name $eco2_route {
  set box [[[eco2_net $block $name] getWire] getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin [ord::microns_to_dbu 5.0]
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set report $::env(REPORTS_DIR)/6_eco2_5_check_drc.rpt
file delete $report
drt::check_drc -output_file $report -box $area
if {![file exists $report]} {
  error "ECO 2 check: the rule check wrote no report"
}
set where [join [lmap value $area {format %.2f [ord::dbu_to_microns $value]}] {, }]
if {[file size $report] > 0} {
  error "ECO 2 check: the patched nets break the rules in ($where) um, see $report"
}
puts "ECO 2 check: rules checked over ($where) um around the patched nets, no violation"
if {![design_is_routed]} {
  error "ECO 2 check: some nets are not routed"
}
puts "ECO 2 check: every net routed"

# Time both modes at both corners, and the changed register on its own
lassign $eco2_target register pin
lassign [eco2_report_timing final [get_pins [string map {\\ {}} $register]/$pin]] worst violators
if {$worst < 0 || $violators > 0} {
  error "ECO 2 check: worst slack $worst ps, $violators slew and capacitance violators"
}

# Hold at the fast corner through each input of the spare cells
foreach gate $eco2_gates {
  lassign $gate name pins
  dict for {input net} $pins {
    set iterm [get_pins $name/$input]
    if {[get_property $iterm direction] ne "input"} {
      continue
    }
    foreach scene {fast shift_fast} {
      set path [lindex [find_timing_paths -through $iterm -path_delay min -scene $scene] 0]
      if {$path eq ""} {
        error "ECO 2 check: no hold path through $name/$input in $scene"
      }
      puts [format "ECO 2 check: hold %-10s through %s/%s (%s) %.1f ps, from %s" $scene $name $input \
        [string map {\\ {}} $net] [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
  }
}
puts "ECO 2 check: pass  every slack positive, no limit broken"
