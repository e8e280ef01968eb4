# Fabric pin sides

# Put the user I/O on the north edge and every other port on the west edge
set north_pins {}
set west_pins {}
foreach term [[ord::get_db_block] getBTerms] {
  set net [$term getNet]
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    continue
  }
  if { [string match user_* [$term getName]] } {
    lappend north_pins [$term getName]
  } else {
    lappend west_pins [$term getName]
  }
}
puts "Fabric: [llength $north_pins] pins north, [llength $west_pins] pins west"
set_io_pin_constraint -region top:* -pin_names $north_pins
set_io_pin_constraint -region left:* -pin_names $west_pins
