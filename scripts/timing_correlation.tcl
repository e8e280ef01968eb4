# Timing correlation with sign-off

# In a timing session this times one case: one set of libraries, one
# constraint file and one set of parasitics on one layout. Under tclsh it
# sums up the cases of a level into the terms of the gap.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "correlation: FAIL  $name is not set"
    exit 1
  }
  return $::env($name)
}

proc stop {text} {
  puts "correlation: FAIL  $text"
  exit 1
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    stop "cannot read $path"
  }
  return $path
}

# Net name as both SPEF writers spell it
proc plain_name {name} {
  string map {\\ {}} $name
}

# Total capacitance of every net of a SPEF file, couplings counted as ground,
# as the timer reads them. With a variable name, also the total of each
# net's resistors and its share of coupling.
proc spef_net_caps {path {details ""}} {
  if {$details ne ""} {
    upvar 1 $details found
  }
  set found {}
  set names {}
  set caps {}
  set net ""
  set section ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
      dict set names *$index [plain_name $name]
      continue
    }
    if {[regexp {^\*D_NET\s+(\S+)} $line -> net]} {
      set net [plain_name [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]]
      dict set caps $net 0.0
      set section ""
      continue
    }
    switch -glob -- $line {
      {\*CAP*} { set section cap; continue }
      {\*RES*} { set section res; continue }
      {\*CONN*} - {\*INDUC*} { set section ""; continue }
      {\*END*} { set net ""; set section ""; continue }
    }
    if {$net eq "" || [llength [set words [split [string trim $line]]]] < 3} continue
    if {$section eq "cap"} {
      dict set caps $net [expr {[dict get $caps $net] + [lindex $words end]}]
      if {$details ne "" && [llength $words] == 4} {
        if {![dict exists $found $net,coupling]} { dict set found $net,coupling 0.0 }
        dict set found $net,coupling [expr {[dict get $found $net,coupling] + [lindex $words end]}]
      }
    } elseif {$section eq "res" && $details ne ""} {
      if {![dict exists $found $net,ohms]} { dict set found $net,ohms 0.0 }
      dict set found $net,ohms [expr {[dict get $found $net,ohms] + [lindex $words end]}]
    }
  }
  close $file
  return $caps
}

# Compare the nets of two extractions: totals, and the spread of the ratio
# of each net's capacitance and resistance, flow over sign-off
proc compare_nets {signoff signoff_details flow flow_details path} {
  set sums {c_so 0.0 c_flow 0.0 x_so 0.0 x_flow 0.0 r_so 0.0 r_flow 0.0}
  set c_ratios {}
  set r_ratios {}
  dict for {net c_so} $signoff {
    if {![dict exists $flow $net]} continue
    set c_flow [dict get $flow $net]
    set r_so [expr {[dict exists $signoff_details $net,ohms] ? [dict get $signoff_details $net,ohms] : 0.0}]
    set r_flow [expr {[dict exists $flow_details $net,ohms] ? [dict get $flow_details $net,ohms] : 0.0}]
    dict set sums c_so [expr {[dict get $sums c_so] + $c_so}]
    dict set sums c_flow [expr {[dict get $sums c_flow] + $c_flow}]
    dict set sums r_so [expr {[dict get $sums r_so] + $r_so}]
    dict set sums r_flow [expr {[dict get $sums r_flow] + $r_flow}]
    foreach {key details} [list x_so $signoff_details x_flow $flow_details] {
      if {[dict exists $details $net,coupling]} {
        dict set sums $key [expr {[dict get $sums $key] + [dict get $details $net,coupling]}]
      }
    }
    if {$c_so > 1e-5} {
      lappend c_ratios [expr {$c_flow / $c_so}]
    }
    if {$r_so > 1.0} {
      lappend r_ratios [expr {$r_flow / $r_so}]
    }
  }
  set file [open $path w]
  puts $file "Nets of both extractions: [llength [dict keys $signoff]] in sign-off's, [llength [dict keys $flow]] in the flow's"
  puts $file [format "Capacitance, pF: sign-off %.4f (coupling %.4f), flow %.4f (coupling %.4f), flow/sign-off %.4f" \
    [dict get $sums c_so] [dict get $sums x_so] [dict get $sums c_flow] [dict get $sums x_flow] \
    [expr {[dict get $sums c_flow] / [dict get $sums c_so]}]]
  puts $file [format "Resistance, sum of resistors in ohm: sign-off %.0f, flow %.0f, flow/sign-off %.4f" \
    [dict get $sums r_so] [dict get $sums r_flow] [expr {[dict get $sums r_flow] / [dict get $sums r_so]}]]
  foreach {label ratios} [list "capacitance over 0.01 fF" $c_ratios "resistance over 1 ohm" $r_ratios] {
    set sorted [lsort -real $ratios]
    set count [llength $sorted]
    puts $file [format "Ratio per net, %s (%d nets): 10%% %.4f, median %.4f, 90%% %.4f" $label $count \
      [lindex $sorted [expr {$count / 10}]] [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {9 * $count / 10}]]]
  }
  close $file
  puts [exec cat $path]
}

# Copy a SPEF file with each net's capacitances scaled to the totals of
# another, so that it keeps its own resistors and its own spread of the load
proc scale_spef_caps {source totals target} {
  set own [spef_net_caps $source]
  set names {}
  set scale 1.0
  set section ""
  set scaled 0
  set missing 0
  set input [open $source]
  set output [open $target w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
      dict set names *$index [plain_name $name]
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net]} {
      set net [plain_name [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]]
      set scale 1.0
      set section ""
      if {![dict exists $totals $net]} {
        incr missing
      } elseif {[dict get $own $net] > 0} {
        set scale [expr {[dict get $totals $net] / [dict get $own $net]}]
        set line "*D_NET [lindex [split $line] 1] [format %.6g [dict get $totals $net]]"
        incr scaled
      }
    } elseif {[string match {\*CAP*} $line]} {
      set section cap
    } elseif {[string match {\*RES*} $line] || [string match {\*END*} $line] || [string match {\*CONN*} $line]} {
      set section ""
    } elseif {$section eq "cap" && [regexp {^(.*\s)(\S+)\s*$} $line -> head value]} {
      set line $head[format %.6g [expr {$value * $scale}]]
    }
    puts $output $line
  }
  close $input
  close $output
  return [list $scaled $missing]
}

# Read a SPEF file for every corner
proc read_parasitics {spef corners} {
  if {$spef eq ""} {
    return
  }
  if {![llength $corners]} {
    read_spef $spef
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Text of a report, through a file beside the case's results
proc report_to_text {command out} {
  set path [file rootname $out].part
  {*}$command > $path
  set file [open $path]
  set text [read $file]
  close $file
  file delete $path
  return $text
}

# The parts of one path, from its report with the clocks expanded
proc path_parts {report start} {
  set edges {}
  set pins {}
  set section launch
  set parts [dict create uncertainty 0.0 crpr 0.0 setup 0.0]
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
      lappend edges $time
      set section [expr {[llength $edges] == 1 ? "launch" : "capture"}]
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> delay]} {
      dict set parts uncertainty [expr {-$delay}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
      dict set parts crpr $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library (setup|hold) time} $line -> delay]} {
      dict set parts setup [expr {abs($delay)}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time] && ![dict exists $parts arrival]} {
      dict set parts arrival $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> time]} {
      dict set parts slack $time
    } elseif {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)( \(\S+\))?$} $line -> delay time pin]} {
      lappend pins [list $section $time $pin]
    }
  }
  if {[llength $edges] != 2 || ![dict exists $parts slack] || ![dict exists $parts arrival]} {
    return {}
  }

  # The launching clock stops at the start register's clock pin, or at the
  # clock pin of the block whose output starts the path
  set launch ""
  set before ""
  foreach item $pins {
    lassign $item section time pin
    if {$section ne "launch"} continue
    if {[string equal -length [string length $start/] $start/ $pin]} {
      set launch $time
      break
    }
    if {$pin eq $start} {
      set launch [expr {$before eq "" ? [lindex $edges 0] : $before}]
      break
    }
    set before $time
  }
  set capture ""
  foreach item $pins {
    lassign $item section time pin
    if {$section eq "capture"} {
      set capture $time
    }
  }
  if {$launch eq "" || $capture eq ""} {
    return {}
  }
  dict set parts launch [expr {$launch - [lindex $edges 0]}]
  dict set parts data [expr {[dict get $parts arrival] - $launch}]
  dict set parts capture [expr {$capture - [lindex $edges 1]}]
  dict set parts period [expr {[lindex $edges 1] - [lindex $edges 0]}]
  return $parts
}

# Time one case
proc time_case {} {
  set case [need CORR_CASE]
  set check [need CORR_CHECK]
  set side [dict get {setup max hold min} $check]
  set out [need CORR_OUT]
  file mkdir [file dirname $out]
  puts "correlation: case $case, $check"

  # Read the libraries and the layout
  # The flow's own SDC names the slow library of its port drivers, so a fast
  # case that reads it holds both corners, as the flow does
  suppress_message STA 1212
  set corners {}
  set corner_options {}
  if {[info exists ::env(CORR_SLOW_LIBERTY)] && $::env(CORR_SLOW_LIBERTY) ne ""} {
    define_corners slow fast
    foreach library $::env(CORR_SLOW_LIBERTY) {
      read_liberty -corner slow [need_file $library]
    }
    set corners {slow fast}
    set corner_options {-corner fast}
  }
  foreach library [need CORR_LIBERTY] {
    read_liberty {*}$corner_options [need_file $library]
  }
  set_cmd_units -time ps -capacitance fF -resistance kohm
  read_db [need_file [need CORR_DB]]

  # Take the parasitics as they are, with another file's capacitance, or
  # from the layout tool's own extraction as the flow runs it
  set parasitics [need CORR_PARASITICS]
  if {$parasitics eq "extract"} {
    source [need_file [need CORR_RC_SCRIPT]]
    need_file [need RCX_RULES]
    source [need_file flow/tile/parasitics.tcl]
    puts "correlation: parasitics by [stage_parasitics]"
    set spef ""
  } elseif {[info exists ::env(CORR_CAPS_FROM)] && $::env(CORR_CAPS_FROM) ne ""} {
    set spef [file rootname $out].spef
    set totals [spef_net_caps [need_file $::env(CORR_CAPS_FROM)] flow_details]
    compare_nets [spef_net_caps $parasitics signoff_details] $signoff_details $totals $flow_details \
      [file rootname $out].nets
    lassign [scale_spef_caps [need_file $parasitics] $totals $spef] scaled missing
    puts "correlation: $scaled nets take the capacitance of [file tail $::env(CORR_CAPS_FROM)], $missing not found there"
    if {$missing > 0 || $scaled == 0} {
      stop "the two SPEF files do not hold the same nets"
    }
  } else {
    set spef [need_file $parasitics]
  }
  read_parasitics $spef $corners

  # Read the constraints. The mode file is sourced behind the built tree as
  # sign-off sources it; the flow's own copy is read as written.
  set sdc [need_file [need CORR_SDC]]
  if {[need CORR_SDC_STYLE] eq "source"} {
    set ::clock_tree_built 1
    set here [pwd]
    cd [need CORR_ROOT]
    source $sdc
    cd $here
  } else {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  foreach command {set_recovery_removal_checks_enabled set_gated_clk_checks_enabled} {
    if {[info commands ::sta::$command] ne ""} {
      sta::$command 1
    }
  }
  if {[info exists ::env(CORR_CRPR)] && !$::env(CORR_CRPR)} {
    sta::set_crpr_enabled 0
    puts "correlation: clock reconvergence pessimism removal off"
  }

  # Read the parasitics again, as loads that the constraints set after an
  # arrival was asked for do not reach the nets' reduced models
  read_parasitics $spef $corners

  # Take the reference case's endpoints, or choose the worst ones
  set count [need CORR_COUNT]
  set worst {}
  set paths [find_timing_paths -path_delay $side {*}$corner_options -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $paths 0 [expr {$count - 1}]] {
    lappend worst [get_full_name [get_property $end endpoint]]
  }
  set ends_file [need CORR_ENDS]
  if {[file exists $ends_file]} {
    set ends [split [string trim [read [set file [open $ends_file]]]] "\n"]
    close $file
  } else {
    set ends $worst
    set file [open $ends_file w]
    puts $file [join $ends "\n"]
    close $file
    puts "correlation: [llength $ends] endpoints chosen, in [file tail $ends_file]"
  }

  # Time each endpoint and split its worst path
  set table [open $out w]
  puts $table [join {case check rank endpoint startpoint slack launch data capture uncertainty crpr setup period own_rank} \t]
  set rank 0
  set unsplit 0
  foreach name $ends {
    incr rank
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      stop "no endpoint $name in this layout"
    }
    set path [lindex [find_timing_paths -path_delay $side {*}$corner_options -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
      stop "no $check path ends at $name"
    }
    # Read the path end before the report, which frees it
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set startpoint [get_property $path startpoint]
    set start_name [expr {[llength [get_ports -quiet $start]] ? $start : [get_full_name [get_cells -of_objects $startpoint]]}]
    set report [report_to_text [list report_checks -path_delay $side {*}$corner_options -to $pin -format full_clock_expanded -digits 4] $out]
    set parts [path_parts $report $start_name]
    if {![dict size $parts]} {
      incr unsplit
      puts "correlation: cannot split the path to $name from $start_name:\n$report"
      set parts [dict create launch - data - capture - uncertainty - crpr - setup - period -]
    }
    set own [lsearch -exact $worst $name]
    puts $table [join [list $case $check $rank $name $start_name [format %.4f $slack] \
      {*}[lmap key {launch data capture uncertainty crpr setup period} {
        set value [dict get $parts $key]
        expr {$value eq "-" ? "-" : [format %.4f $value]}
      }] [expr {$own < 0 ? "-" : $own + 1}]] \t]
  }
  close $table
  if {$unsplit} {
    stop "$unsplit paths could not be split, see $out"
  }

  # Keep the worst path of the case for the record
  report_checks -path_delay $side {*}$corner_options -group_path_count 1 -format full_clock_expanded -fields {slew cap} -digits 2 \
    > [file rootname $out].rpt
  puts "correlation: case $case timed [llength $ends] endpoints, worst own slack [format %.2f [worst_slack {*}$corner_options -$side]] ps"
  if {[info exists spef] && [info exists ::env(CORR_CAPS_FROM)] && $::env(CORR_CAPS_FROM) ne ""} {
    file delete $spef
  }
}

# Sum up a level: the gap between the flow's figure and sign-off's at each
# endpoint, split into the steps from one case to the next
proc read_case {path} {
  set rows {}
  set file [open [need_file $path]]
  gets $file header
  set keys [split $header \t]
  while {[gets $file line] >= 0} {
    set row {}
    foreach key $keys value [split $line \t] {
      dict set row $key $value
    }
    dict set rows [dict get $row endpoint] $row
  }
  close $file
  return $rows
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

proc summarize {} {
  set folder [need CORR_DIR]
  set check [need CORR_CHECK]
  set steps [need CORR_STEPS]
  set out [need CORR_OUT]
  set cases {}
  foreach {term from to} $steps {
    foreach case [list $from $to] {
      if {![dict exists $cases $case]} {
        dict set cases $case [read_case $folder/$case.$check.tsv]
      }
    }
  }
  set reference [lindex $steps 1]
  set flow [lindex $steps end]
  set ranked [lmap {end row} [dict get $cases $reference] {list [dict get $row rank] $end}]
  set ends [lmap item [lsort -integer -index 0 $ranked] {lindex $item 1}]

  set file [open $out w]
  puts $file "Correlation of $check slack, flow against sign-off, in ps"
  puts $file "Each term is the change of slack from one case to the next; a negative term makes the flow read worse."
  puts $file ""

  # Slack of each case and the terms at each endpoint
  set terms [lmap {term from to} $steps {set term}]
  set header [format "%-3s %-58s %9s %9s %9s" # endpoint sign-off flow gap]
  foreach term $terms {
    append header [format " %9s" $term]
  }
  puts $file $header
  set sums {}
  foreach end $ends {
    set base [dict get $cases $reference $end slack]
    set last [dict get $cases $flow $end slack]
    set line [format "%-3s %-58s %9.2f %9.2f %9.2f" [dict get $cases $reference $end rank] $end $base $last [expr {$last - $base}]]
    dict lappend sums gap [expr {$last - $base}]
    foreach {term from to} $steps {
      set value [expr {[dict get $cases $to $end slack] - [dict get $cases $from $end slack]}]
      dict lappend sums $term $value
      append line [format " %9.2f" $value]
    }
    puts $file $line
  }
  puts $file ""
  puts $file [format "%-22s %9s %9s %9s %9s" term "named" mean min max]
  foreach term [concat gap $terms] {
    set values [dict get $sums $term]
    puts $file [format "%-22s %9.2f %9.2f %9.2f %9.2f" $term [lindex $values 0] [mean $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts $file ""

  # Where the gap lands in the path: the parts of flow less sign-off, signed
  # as their effect on slack
  puts $file "Parts of the path, flow less sign-off, as change of slack"
  puts $file [format "%-22s %9s %9s %9s %9s" part "named" mean min max]
  set signs [dict get {
    setup {launch -1 data -1 capture 1 crpr 1 setup -1 uncertainty -1}
    hold {launch 1 data 1 capture -1 crpr -1 setup -1 uncertainty 1}
  } $check]
  foreach {part sign} $signs {
    set values [lmap end $ends {
      expr {$sign * ([dict get $cases $flow $end $part] - [dict get $cases $reference $end $part])}
    }]
    puts $file [format "%-22s %9.2f %9.2f %9.2f %9.2f" $part [lindex $values 0] [mean $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts $file ""

  # Steps outside the chain
  if {[info exists ::env(CORR_CROSS)] && $::env(CORR_CROSS) ne ""} {
    puts $file "Cross-checks, change of slack from the first case to the second"
    puts $file [format "%-22s %9s %9s %9s %9s" term "named" mean min max]
    foreach {term from to} $::env(CORR_CROSS) {
      foreach case [list $from $to] {
        if {![dict exists $cases $case]} {
          dict set cases $case [read_case $folder/$case.$check.tsv]
        }
      }
      set values [lmap end $ends {expr {[dict get $cases $to $end slack] - [dict get $cases $from $end slack]}}]
      puts $file [format "%-22s %9.2f %9.2f %9.2f %9.2f" $term [lindex $values 0] [mean $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    puts $file ""
  }

  # Clock reconvergence credit and setup or hold time of each case
  puts $file [format "%-14s %12s %12s %12s %12s" case "worst slack" "mean crpr" "mean $check" "own worst 20"]
  dict for {case rows} $cases {
    set slacks [lmap end $ends {dict get $rows $end slack}]
    set crpr [lmap end $ends {dict get $rows $end crpr}]
    set times [lmap end $ends {dict get $rows $end setup}]
    set own [llength [lsearch -all -not -exact [lmap end $ends {dict get $rows $end own_rank}] -]]
    puts $file [format "%-14s %12.2f %12.2f %12.2f %12s" $case [tcl::mathfunc::min {*}$slacks] [mean $crpr] [mean $times] "$own of 20"]
  }
  close $file
  puts [exec cat $out]
}

if {[info commands read_liberty] eq ""} {
  summarize
} else {
  time_case
}
