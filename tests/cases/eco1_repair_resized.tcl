# ECO 1 repair with a released cell resized

# Resize one held buffer of the release as hold repair returns, so that the
# guard after it sees a changed cell. repair.tcl itself runs unchanged.
rename repair_timing eco1_stock_repair_timing

proc repair_timing {args} {
  eco1_stock_repair_timing {*}$args
  if {"-hold" ni $args} {
    return
  }
  set block [ord::get_db_block]
  foreach name [lsort $::held_cells] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![string match clkbuf* $name] && [regexp {^BUFx2_ASAP7_75t_(L|SL)$} $master -> vt]} {
      set larger [[ord::get_db] findMaster BUFx3_ASAP7_75t_$vt]
      $inst setDoNotTouch 0
      $inst swapMaster $larger
      $inst setDoNotTouch 1
      puts "ECO 1 repair test: $name resized from $master to [$larger getName]"
      return
    }
  }
  error "ECO 1 repair test: no held buffer to resize"
}

source $::env(ECO1_DIR)/repair.tcl
