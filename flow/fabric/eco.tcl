# Fabric threshold recovery

# Load the routed top with its extracted wires
source $::env(FABRIC_DIR)/stage.tcl
puts "Fabric ECO: parasitics by [fabric_load_stage 5_route]"
set block [ord::get_db_block]
set db [ord::get_db]

# The repairs before routing chose SLVT on their estimates, and the routed
# top then keeps 60 ps of setup in hand. Give LVT back to every cell whose
# paths keep the tile's ECO margin of 35 ps with it. LVT and SLVT cells share
# their footprint and pins, so the wires stay as routed.
set keep 35.0

proc output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc count_slvt {block} {
  set count 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr count
    }
  }
  return [format "%d of %d cells SLVT (%.2f%%)" $count $cells [expr {100.0 * $count / $cells}]]
}

puts [format "Fabric ECO: before, setup %.1f ps, hold %.1f ps, %s" \
  [worst_slack -max] [worst_slack -min] [count_slvt $block]]

# List the SLVT cells off the clock nets with their LVT twins, most slack first
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || ![string match *_SL $name]} {
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  set lvt [$db findMaster "[string range $name 0 end-2]L"]
  if {$on_clock || $lvt eq "NULL"} {
    continue
  }
  set slack [output_slack $inst]
  if {$slack < 1e8} {
    lappend candidates [list $slack $inst $lvt $master]
  }
}
set candidates [lsort -real -decreasing -index 0 $candidates]

# Swap each, and take the swap back where the cell's paths or the worst
# path fall below the margin
set swapped 0
set restored 0
foreach candidate $candidates {
  lassign $candidate slack inst lvt slvt
  if {$slack < $keep} {
    break
  }
  $inst swapMaster $lvt
  if {[worst_slack -max] < $keep || [output_slack $inst] < $keep} {
    $inst swapMaster $slvt
    incr restored
  } else {
    incr swapped
  }
}
puts "Fabric ECO: [llength $candidates] SLVT cells listed, $swapped swapped to LVT, $restored kept"

# Judge it again, limits too
set violators [sta::max_slew_violation_count]
incr violators [sta::max_capacitance_violation_count]
puts [format "Fabric ECO: after, setup %.1f ps, hold %.1f ps, %s, %d slew and capacitance violators" \
  [worst_slack -max] [worst_slack -min] [count_slvt $block] $violators]
if {$violators > 0} {
  error "Fabric ECO: the swaps left slew or capacitance violators"
}

# Write the result as the flow's fill stage, which the final report reads
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
