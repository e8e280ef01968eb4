# Tile with chain 2 fed from the wrong scan input

# Moves the scan input of the first flop of chain 2 from scan_in[2] to
# scan_in[3]. Both chains are on fabric_clk and keep their lengths, so only
# the bits that they carry tell them apart.
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[2\]"] getNet]
set to [[$block findBTerm "scan_in\[3\]"] getNet]

# Follow the input buffers to the first flop
proc scan_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    }
  }
  return $found
}
for {set depth 0} {[llength [scan_inputs $net]] == 0 && $depth < 8} {incr depth} {
  set next ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  if {$next eq ""} {
    break
  }
  set net $next
}

set first [scan_inputs $net]
if {[llength $first] != 1} {
  error "scan_chain_rewired: scan_in\[2\] reaches [llength $first] scan inputs, not one"
}
set first [lindex $first 0]
$first disconnect
$first connect $to
puts "scan_chain_rewired: SI of [[$first getInst] getName] moved to scan_in\[3\]"
