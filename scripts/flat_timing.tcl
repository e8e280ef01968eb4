# Flat timing of the fabric

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tile_module $::env(FLAT_TILE_MODULE)
set failures {}

proc stop {text} {
  puts "flat_timing: FAIL  $text"
  exit 1
}

proc check {ok text} {
  global failures
  if {$ok} {
    puts "flat_timing: pass  $text"
  } else {
    puts "flat_timing: FAIL  $text"
    lappend failures $text
  }
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    stop "cannot read $path"
  }
}

foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_MODE_SDC FLAT_TILE_SDC FLAT_SDC} {
  need_file $::env($name)
}
foreach path [split [string trim [expr {[info exists ::env(FLAT_EXTRA_SDC)] ? $::env(FLAT_EXTRA_SDC) : ""}]]] {
  need_file $path
}
puts "flat_timing: $mode mode, $corner corner"

# Read the corner's libraries
set tag [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {LVT SLVT} {
  lappend libraries {*}[lsort [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]]
}
if {[llength $libraries] != 10} {
  stop "found [llength $libraries] of the 10 $tag libraries of LVT and SLVT"
}
foreach library $libraries {
  read_liberty $library
}
set_cmd_units -time ps

# Link the top with the tile's own netlist under every copy
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design -hier -no_black_boxes efpga_fabric} linked] || $linked == 0} {
  stop "efpga_fabric does not link from the libraries and the two netlists: $linked"
}
set copies [lsort [lmap cell [get_cells -filter "ref_name == $tile_module" *] {get_full_name $cell}]]
check [expr {[llength $copies] == 8}] "[llength $copies] copies of $tile_module linked from its netlist ([join $copies {, }])"
set cells [llength [get_cells -hierarchical -filter "is_hierarchical == false" *]]
puts "flat_timing: $cells cells"

# Read the parasitics, the tile's once for each copy
proc read_parasitics {} {
  global copies
  read_spef $::env(FLAT_TOP_SPEF)
  foreach copy $copies {
    read_spef -path $copy $::env(FLAT_TILE_SPEF)
  }
}
if {[catch read_parasitics message]} {
  stop "parasitics: $message"
}

# Read the mode's constraints behind the built trees
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_MODE_SDC)} message]} {
  stop "[file tail $::env(FLAT_MODE_SDC)]: $message"
}

# Apply the tile's inner exceptions in every copy. Its lines on ports are
# left out, as the top's own paths now stand in for its port budgets.
set exceptions {}
set command ""
set source [open $::env(FLAT_TILE_SDC)]
foreach line [split [read $source] "\n"] {
  append command $line "\n"
  if {![info complete $command]} continue
  set command [string trim $command]
  if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path)\s} $command]
      && ![string match {*get_ports*} $command]} {
    lappend exceptions $command
  }
  set command ""
}
close $source
check [expr {[llength $exceptions] > 0}] "[llength $exceptions] inner exceptions of [file tail $::env(FLAT_TILE_SDC)] applied in each copy"
foreach copy $copies {
  with_output_to_variable ignored {current_instance $copy}
  foreach exception $exceptions {
    # Every object that an exception names must be found in every copy
    foreach {match pattern} [regexp -all -inline {get_pins \{([^\}]*)\}} $exception] {
      foreach name $pattern {
        if {![llength [get_pins -quiet $name]]} {
          stop "$copy has no pin $name for: $exception"
        }
      }
    }
    if {[catch {eval $exception} message]} {
      stop "$copy: $message"
    }
  }
  with_output_to_variable ignored {current_instance}
}

# Read the flat constraints, and any extra ones of a test case
foreach sdc [concat $::env(FLAT_SDC) [expr {[info exists ::env(FLAT_EXTRA_SDC)] ? $::env(FLAT_EXTRA_SDC) : ""}]] {
  if {[catch {read_sdc $sdc} message]} {
    stop "[file tail $sdc]: $message"
  }
}
set_propagated_clock [all_clocks]

# Read the parasitics again, as the constraints' loads came after them
if {[catch read_parasitics message]} {
  stop "parasitics: $message"
}

# Every driver with a load annotated. A driver on a net without loads, such
# as an adder's unused carry or an unused bit of an input bus, has no wire
# and no parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "cannot read the parasitic annotation report: [string trim $annotation]"
}
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    set loaded [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]
  } else {
    set loaded [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]]]] > 1}]
  }
  if {$loaded} {
    lappend missing $name
  }
}
check [expr {![llength $missing] && $partial == 0}] [string trim \
  "[llength $missing] loaded drivers without parasitics and $partial in part [join [lrange $missing 0 4] {, }]"]

# Every register clocked and every end constrained
with_output_to_variable gaps {check_setup -no_clock -unconstrained_endpoints -loops -generated_clocks}
set gaps [string trim $gaps]
check [expr {$gaps eq ""}] "constraint gaps: [expr {$gaps eq "" ? "none" : [join [split $gaps "\n"] {; }]}]"

set report [open $::env(FLAT_REPORT) w]
puts $report "Flat timing, $mode mode, $corner corner: [llength $copies] tile copies, $cells cells, clocks propagated"
puts $report ""

# Slack of each path group: the clocks, the bounded crossings and the
# asynchronous checks
proc path_ends {side args} {
  return [find_timing_paths -path_delay $side {*}$args]
}

proc worst {ends} {
  set least ""
  set found ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$least eq "" || $slack < $least} {
      set least $slack
      set found $end
    }
  }
  return $found
}

puts $report [format "%-12s %-6s %10s %10s %8s" group check "WNS (ps)" "TNS (ps)" failing]
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
set figures {}
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  foreach group $groups {
    set end [worst [path_ends $side -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]]
    if {$end eq ""} continue
    set slack [get_property $end slack]
    set failing [path_ends $side -path_group [list $group] -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set total [tcl::mathop::+ 0.0 {*}[lmap path $failing {get_property $path slack}]]
    puts $report [format "%-12s %-6s %10.1f %10.1f %8d" $group $check $slack $total [llength $failing]]
    lappend figures [format "%s %s %.1f %.1f" $check [string map {{ } _} $group] $slack $total]
    check [expr {$slack >= 0}] [format "%s %s/%s %s WNS %.1f ps, TNS %.1f ps" $check $mode $corner $group $slack $total]
  }
}
puts $report ""

# Worst path of each class: between tiles over the links, from the top into
# the tiles (the frame spine, the strobes), from the tiles to the top (user
# I/O, identifiers), and within one tile or the top alone
set top_registers {}
set tile_registers {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp {^([^/]+)/} $name -> copy]} {
    lappend tile_registers $cell
    dict lappend inside $copy $cell
  } else {
    lappend top_registers $cell
  }
}
set tile_outputs [get_pins -of_objects [get_cells $copies] -filter "direction == output"]
set top_starts [concat [all_inputs] $top_registers]
set top_ends [concat [all_outputs] $top_registers]
set classes [list \
  "tile to tile" [list -from $tile_registers -through $tile_outputs -to $tile_registers] \
  "top to tile" [list -from $top_starts -to $tile_registers] \
  "tile to top" [list -from $tile_registers -to $top_ends] \
  "top alone" [list -from $top_starts -to $top_ends]]
foreach copy $copies {
  lappend classes "inside $copy" [list -from [dict get $inside $copy] -to [dict get $inside $copy]]
}

proc clock_names {end} {
  set names {}
  foreach side {startpoint_clock endpoint_clock} {
    set clock [get_property $end $side]
    if {$clock ne "" && [get_name $clock] ni $names} {
      lappend names [get_name $clock]
    }
  }
  return [join $names " to "]
}

puts $report [format "%-16s %-20s %-6s %10s  %s" class clocks check "slack (ps)" "start -> end"]
set details {}
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set tile_worst {}
  foreach {class filters} $classes {
    set ends [path_ends $side {*}$filters -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      if {![string match inside* $class]} {
        check 0 "$check $mode/$corner $class: no path found"
      }
      continue
    }
    set rows {}
    foreach end $ends {
      set slack [get_property $end slack]
      set clocks [clock_names $end]
      lappend rows [list $slack [format "%-16s %-20s %-6s %10.1f  %s -> %s" $class $clocks \
        $check $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \
        [get_property $end startpoint] [get_property $end endpoint]]
    }
    set rows [lsort -real -index 0 $rows]
    if {[string match inside* $class]} {
      if {![llength $tile_worst] || [lindex $rows 0 0] < [lindex $tile_worst 0 0]} {
        set tile_worst $rows
      }
      continue
    }
    foreach row $rows {
      puts $report [lindex $row 1]
    }
    lassign [lindex $rows 0] slack text start finish
    lappend details $side $start $finish
    lappend figures [format "%s %s %.1f -" $check [string map {{ } _} $class] $slack]
  }
  if {[llength $tile_worst]} {
    foreach row $tile_worst {
      puts $report [lindex $row 1]
    }
    lassign [lindex $tile_worst 0] slack text start finish
    lappend details $side $start $finish
    lappend figures [format "%s inside_a_tile %.1f -" $check $slack]
  }
}
puts $report ""

# The worst paths in full
foreach {side start finish} $details {
  with_output_to_variable paths {
    report_checks -path_delay $side -from $start -to $finish \
      -fields {slew capacitance fanout} -digits 1
  }
  puts $report [string trim $paths]
  puts $report ""
}
close $report

foreach figure $figures {
  puts "flat_timing: figure $mode $corner $figure"
}
if {[llength $failures]} {
  puts "flat_timing: [llength $failures] checks failed in $mode/$corner"
  exit 1
}
puts "flat_timing: $mode/$corner passed"
