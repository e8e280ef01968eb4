# Fabric top with its floorplan targets broken

# Turns the tile of region 5 upright in the south row, moves the tile of
# region 3 1 um east so that its channel widens past 10 um, puts
# user_out[0] on the west edge and swaps LVT cells to SLVT until they pass a
# quarter of the top's cells.
set block [ord::get_db_block]
set turned [$block findInst u_tile_5]
set bottom [[$turned getBBox] yMin]
$turned setPlacementStatus PLACED
$turned setOrient R0
lassign [$turned getLocation] x y
$turned setLocation $x [expr {$y + $bottom - [[$turned getBBox] yMin]}]

set moved [$block findInst u_tile_3]
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + [ord::microns_to_dbu 1.0]}] $y

place_pin -pin_name "user_out\[0\]" -layer M4 -location [list 0 [expr {[ord::dbu_to_microns [[$block getDieArea] dy]] / 2}]] \
  -force_to_die_boundary

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_L$} $name -> stem] || [string match TAPCELL* $name] || [string match FILL* $name]} continue
  set twin [[ord::get_db] findMaster ${stem}_SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  if {[incr swapped] == 1500} break
}
puts "fabric_targets_broken: $swapped cells swapped to SLVT"
