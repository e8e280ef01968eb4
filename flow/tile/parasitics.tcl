# Stage parasitics

# Extract a routed stage, read the global routes of a globally routed one,
# and estimate a placed one
proc stage_parasitics {} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    return extracted
  }
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return global_routing
  }
  estimate_parasitics -placement
  return placement
}
