# Fabric clock report

# Insertion delay and skew of the top's registers at both corners, against
# the tiles' registers, which sit behind the tile's own tree. Their latency
# is the arrival at the tile's clock pin plus the tree inside, which the
# tile's Liberty view gives as its clock tree path. A latency is taken
# midway between the early and the late arrival, as the port budgets take it.
source $::env(FABRIC_DIR)/stage.tcl
set stage $::env(CLOCK_STAGE)
set parasitics [fabric_load_stage $stage]

# Read the tile's tree from its view at each corner, at the slew that its
# clock pins see
proc tile_tree {corner clock slew} {
  set files [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
  set view [lsearch -inline -glob $::env($files) *efpga_tile_*.lib]
  set text [read [set handle [open $view]]]
  close $handle
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    error "clock_report: no pin $clock in $view"
  }
  set body [string range $text $start [string first "\n    \}" $text $start]]
  set delays {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $body]
    if {$at < 0 || ![regexp {cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} [string range $body $at end] -> template values]} {
      error "clock_report: no ${kind}_clock_tree_path of $clock in $view"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      lappend delays [lindex $values 0]
      continue
    }
    set table [string first "lu_table_template($template)" $text]
    if {$table < 0 || ![regexp {index_1\("([^"]+)"\)} [string range $text $table end] -> index]} {
      error "clock_report: no template $template in $view"
    }
    lappend delays [interpolate [split $index ,] $values $slew]
  }
  return $delays
}

proc interpolate {index values at} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $at > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

proc mid_arrival {pin corner name} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "clock_report: no rising arrival of $name at [get_full_name $pin] ($corner)"
  }
  return [expr {($early + $late) / 2.0}]
}

# The top's own registers, without the tiles, which have setup checks too
proc own_registers {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![string match u_tile_* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high]
}

set report [open $::env(REPORTS_DIR)/fabric_clocks_$stage.txt w]
puts $report "Clock trees of $stage, parasitics by $parasitics, times in ps"
puts $report ""
puts $report [format "%-11s %-5s %5s %8s %8s %8s %6s  %8s %8s %8s %8s" clock corner flops \
  earliest mean latest skew "tile pin" "tile in" "tile reg" "offset"]

# Compare the top's registers with the tiles' at each corner
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [own_registers $clock]
  set tile_pins [get_pins u_tile_*/$name]
  foreach corner {slow fast} {
    lassign [summary [lmap pin $pins {mid_arrival $pin $corner $name}]] earliest mean latest
    lassign [summary [lmap pin $tile_pins {mid_arrival $pin $corner $name}]] tile_low tile_pin tile_high
    set slew [tcl::mathfunc::max {*}[lmap pin $tile_pins {get_property $pin [dict get {slow slew_max fast slew_min} $corner]}]]
    lassign [tile_tree $corner $name $slew] tree_min tree_max
    set tree [expr {($tree_min + $tree_max) / 2.0}]
    set tile_reg [expr {$tile_pin + $tree}]
    puts $report [format "%-11s %-5s %5d %8.1f %8.1f %8.1f %6.1f  %8.1f %8.1f %8.1f %8.1f" $name $corner \
      [llength $pins] $earliest $mean $latest [expr {$latest - $earliest}] $tile_pin $tree $tile_reg \
      [expr {$tile_reg - $mean}]]
  }
}
puts $report ""
puts $report "tile pin: mean arrival at the eight tiles' clock pins; tile in: the tree inside a tile;"
puts $report "tile reg: their sum; offset: tile registers after the top's mean register"
puts $report ""

# Clock pin slew at the top's registers, the worse corner
puts $report [format "%-11s %8s %8s" clock "slew max" mean]
foreach clock [all_clocks] {
  set slews [lmap pin [own_registers $clock] {get_property $pin slew_max}]
  puts $report [format "%-11s %8.1f %8.1f" [get_name $clock] [tcl::mathfunc::max {*}$slews] \
    [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/fabric_clocks_$stage.txt]
