# ECO 2 check test: a short on M2

# Cover the new input net of the changed register with a sheet of M2 a
# micron past its wires, which shorts it to the wires and pins around it
set block [ord::get_db_block]
set net [$block findNet $eco2_output]
set box [[$net getWire] getBBox]
set margin [ord::microns_to_dbu 1.0]
set sheet [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $sheet [[ord::get_db_tech] findLayer M2] [expr {[$box xMin] - $margin}] \
  [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] NONE
puts "ECO 2 test: M2 sheet over [$net getName], [ord::dbu_to_microns [expr {[$box dx] + 2 * $margin}]] um wide"
