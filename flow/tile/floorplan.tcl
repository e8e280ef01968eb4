# Tile outline

# Bar the cells that layout may not use. The flow applies DONT_USE_CELLS only
# from global placement on, so its floorplan repair, which runs after this
# script, would otherwise size cells down to the xp inverters and gates.
set_dont_use $::env(DONT_USE_CELLS)

# The outline is a 1.6:1 rectangle, wider than tall, whose core holds the
# synthesised cells at 54%. Flops count at the size of their scan twins,
# which replace them right after the floorplan.
set utilisation 0.54
set aspect 1.6
set margin 1.08

# Sum the cell area
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_S?L)$} [$master getName] -> edge rest]} {
    set master [$db findMaster SDF${edge}${rest}]
    incr flops
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Solve (aspect h - 2 margin)(h - 2 margin) = core area for the die height h
set core_area [expr {$cell_area / $utilisation}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Snap the core to whole rows and sites
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set core_height [expr {round(($height - 2.0 * $margin) / $row_height) * $row_height}]
set core_width [expr {round(($aspect * $height - 2.0 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

# Keep a frozen outline where one is given, as the speed grades share the
# release's slot and the synthesised area of a grade differs from it
if {[info exists ::env(TILE_DIE_SIZE)]} {
  lassign $::env(TILE_DIE_SIZE) die_width die_height
  set core_width [expr {$die_width - 2.0 * $margin}]
  set core_height [expr {$die_height - 2.0 * $margin}]
}

# Hand the outline to the floorplan step
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "Tile outline: %d instances, %d flops at scan size, %.1f um2 of cells" [llength [$block getInsts]] $flops $cell_area]
puts [format "Tile outline: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um at %.2f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
