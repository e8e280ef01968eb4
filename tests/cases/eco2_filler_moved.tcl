# ECO 2 guard test: one filler moved

# Move the filler cell nearest the changed register one site east, as a
# patch that refilled the rows would
set block [ord::get_db_block]
lassign $eco2_target register pin
lassign [[$block findInst $register] getLocation] x y
set nearest ""
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] fill_x fill_y
  set distance [expr {abs($fill_x - $x) + abs($fill_y - $y)}]
  if {$nearest eq "" || $distance < $best} {
    set nearest $inst
    set best $distance
  }
}
if {$nearest eq ""} {
  error "ECO 2 test: no filler cell"
}
lassign [$nearest getLocation] fill_x fill_y
set site [[lindex [$block getRows] 0] getSite]
$nearest setLocation [expr {$fill_x + [$site getWidth]}] $fill_y
puts "ECO 2 test: [$nearest getName] moved by one site from ($fill_x, $fill_y)"
