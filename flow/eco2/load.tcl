# ECO 2 database of the spliced layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO2_DIR)/common.tcl
eco2_read_def $::env(RESULTS_DIR)/6_eco2_3_splice.def
set block [ord::get_db_block]
puts "ECO 2 load: [llength [$block getInsts]] cells and [llength [$block getNets]] nets read from 6_eco2_3_splice.def"
# Hold the spare cells again, which a DEF does not carry: the tie cells and
# every spare gate whose output is still open, not the gates that the patch uses
set held 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match spare* [$inst getName]] || [string match SDF* $master]} continue
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match TIE* $master]} {
      set open 0
    }
  }
  if {$open} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "ECO 2 load: $held spare gates and tie cells held as dont_touch"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
