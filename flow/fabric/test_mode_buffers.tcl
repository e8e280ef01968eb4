# Test-mode buffers of the grade's top

# test_mode reaches the test_mode pin of each tile, which loads the net with
# about 31 fF, and the top's own test-mode gates. Both modes hold test_mode
# by case analysis, so the flow's timer reads no slew on that net, and its
# repair does not hold the slew limit of the tiles' pins, which sign-off
# checks in every mode. One buffer 2 um outside each tile, beside its
# test_mode pin, drives that pin alone, and the port's net reaches the
# eight buffers and the top's gates. The detailed placement that follows
# legalises the buffers.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if {$master eq "NULL"} {
  error "Test-mode buffers: no BUFx4_ASAP7_75t_L in the libraries"
}
set margin [ord::microns_to_dbu 2.0]
set tiles 0
set added 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr tiles
  set pin [$inst findITerm test_mode]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "Test-mode buffers: [$inst getName] has no connected test_mode pin"
  }
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    error "Test-mode buffers: [$inst getName]/test_mode has no pin shape"
  }
  # Step out of the tile across its nearest edge
  set box [$inst getBBox]
  set steps [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
  lassign [lrange [lindex [lsort -integer -index 0 $steps] 0] 1 2] x y
  # A netlist may not give a cell and a wire one name
  set buffer [odb::dbInst_create $block $master "test_mode_buffer_[$inst getName]"]
  set net [odb::dbNet_create $block "test_mode_[$inst getName]"]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set source [$pin getNet]
  $pin disconnect
  $pin connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $source
  # Timing repair rebuilds the port's net without regard to the tiles'
  # limit: it keeps these buffers and their output nets as they are
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  incr added
}
if {$tiles == 0 || $added != $tiles} {
  error "Test-mode buffers: $added buffers for $tiles tiles"
}

# Join the new buffers to the supplies
global_connect
puts "Test-mode buffers: $added added, one at each tile's test_mode pin"
