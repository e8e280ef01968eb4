# ECO 1 netlist patch

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO1_DIR)/common.tcl
load_design 6_eco1_0_start.odb 6_eco1_0_start.sdc
set block [ord::get_db_block]
set cells_before [eco1_count_cells $block]

# Apply the edits computed from the new netlist
source $::env(ECO1_EDITS)

# Swap the new flops to their scan twins; SE stays on scan_en until placement
source [file dirname $::env(FABRIC_DIR)]/scan/fabric_swap.tcl

# Buffer the new clock gate's output as the tree buffers the read-data gate's
set gate [eco1_inst $block [lindex $eco_new_gates 0]]
set reference [eco1_inst $block u_register_port.u_rdata_gate.u_icg]
set reference_master ""
foreach iterm [[[$reference findITerm GCLK] getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
    set reference_master $master
  }
}
if {$reference_master eq ""} {
  error "ECO 1: no clock buffer behind u_register_port.u_rdata_gate.u_icg"
}
set gated [[$gate findITerm GCLK] getNet]
set leaf [odb::dbNet_create $block eco1_clknet_capture]
set buffer [odb::dbInst_create $block $reference_master eco1_clkbuf_capture]
foreach iterm [$gated getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $leaf
  }
}
[$buffer findITerm A] connect $gated
[$buffer findITerm Y] connect $leaf
foreach net [list $gated $leaf [[$gate findITerm CLK] getNet]] {
  $net setSigType CLOCK
}
lappend eco_added_cells eco1_clkbuf_capture
lappend eco_new_nets eco1_clknet_capture
puts "ECO 1 patch: [expr {[llength [$leaf getITerms]] - 1}] flops behind [$buffer getName] ([$reference_master getName]),\
  clock gate on [[[$gate findITerm CLK] getNet] getName]"

# Join the new cells to the supplies
global_connect

puts "ECO 1 patch: $cells_before cells before, [eco1_count_cells $block] after"
eco1_save_lists $::env(RESULTS_DIR)/6_eco1_1_patch.tcl
orfs_write_db $::env(RESULTS_DIR)/6_eco1_1_patch.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco1_1_patch.sdc
