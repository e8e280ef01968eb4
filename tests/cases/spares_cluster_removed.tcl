# Tile with one spare cluster removed

# Takes out cluster 05, north of the middle band in the second column, and
# joins its flop's chain neighbours, so that only the cluster is missing.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match spare05_* [$inst getName]]} continue
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set scan_in [[$inst findITerm SI] getNet]
    set scan_out [[$inst findITerm QN] getNet]
    [$inst findITerm SI] disconnect
    [$inst findITerm QN] disconnect
    if {$scan_out ne "NULL"} {
      foreach iterm [$scan_out getITerms] {
        $iterm disconnect
        $iterm connect $scan_in
      }
      foreach bterm [$scan_out getBTerms] {
        $bterm disconnect
        $bterm connect $scan_in
      }
      odb::dbNet_destroy $scan_out
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach name {spare05_tie_lo spare05_tie_hi} {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
