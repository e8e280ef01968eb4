# Fabric stage loading

# Load a saved stage with both corners and clocks propagated. A routed
# stage is timed on its extraction, a globally routed one on its routes
# and a placed one on estimates.
source $::env(SCRIPTS_DIR)/load.tcl

proc fabric_load_stage {stage} {
  load_design $stage.odb $stage.sdc
  set_propagated_clock [all_clocks]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    # Read the stage's own extraction for each corner. Read once, it left
    # fast-corner hold some picoseconds off sign-off's.
    set spef $::env(RESULTS_DIR)/$stage.spef
    if {[file exists $spef]} {
      foreach corner {slow fast} {
        read_spef -corner $corner $spef
      }
      return "extraction, [file tail $spef]"
    }
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    return extraction
  }
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "global routes"
  }
  estimate_parasitics -placement
  return placement
}
