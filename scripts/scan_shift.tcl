# Netlist of a stitched database

read_db $::env(SCAN_DB)

# Apply a test case's edit
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  puts "scan_shift: applying $::env(SCAN_EDIT)"
  source $::env(SCAN_EDIT)
}

# Leave out cells without signal pins (taps, fill, decaps), which have no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
