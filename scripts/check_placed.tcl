# Placed-design checks

# Reads a placed stage with the committed constraints and fails on an
# unconstrained endpoint, a constraint that matches nothing, an illegal
# placement or macro, or a supply that does not reach every cell.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CHECK_STAGE)
set sdc $::env(CHECK_SDC)
set failures 0

proc fail {message} {
  global failures
  puts "check_placed: FAIL  $message"
  incr failures
}

proc pass {message} {
  puts "check_placed: pass  $message"
}

# Read the stage and the committed constraints, counting unmatched names
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
with_output_to_variable sdc_log {
  read_sdc $sdc
}
set unmatched 0
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {not found|matched no|no objects|unknown} $line]} {
    puts "  $line"
    incr unmatched
  }
}
if {$unmatched > 0} {
  fail "$unmatched constraint lines match nothing in $sdc"
} else {
  pass "every constraint of $sdc matches the design"
}

# Look for endpoints without a clock or a constraint
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set problems 0
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    puts "  $line"
    incr problems
  }
}
if {$problems > 0} {
  fail "check_setup reports $problems lines (unconstrained endpoints, unclocked registers or loops)"
} else {
  pass "no unconstrained endpoint, unclocked register or loop"
}

# Check the legality of standard cells once they are legalised. Global
# placement leaves overlaps by design, so only its macros are judged.
if {[string match *place_gp* $stage]} {
  puts "check_placed: note  cell legality is not judged before detailed placement"
} elseif {[catch {check_placement -verbose} message]} {
  fail "illegal placement: $message"
} else {
  pass "placement legal"
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set die [$block getDieArea]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "macro [$inst getName] lies outside the die"
    }
    if {![$inst isFixed]} {
      fail "macro [$inst getName] is not fixed"
    }
  }
}

# Check that both supplies reach every cell
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    fail "no supply net $net"
    continue
  }
  set kind [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  set floating 0
  foreach inst [$block getInsts] {
    foreach term [[$inst getMaster] getMTerms] {
      if {[$term getSigType] eq $kind} {
        set iterm [$inst findITerm [$term getName]]
        if {[$iterm getNet] eq "NULL"} {
          incr floating
        }
      }
    }
  }
  if {$floating > 0} {
    fail "$floating supply pins of cells are not on $net"
  } elseif {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid is not connected: $message"
  } else {
    pass "$net reaches every cell and its grid is connected"
  }
}

if {$failures > 0} {
  puts "check_placed: $failures checks failed"
  exit 1
}
puts "check_placed: all checks passed"
