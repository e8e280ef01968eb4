# ECO 2 netlist patch on the spare cells

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO2_DIR)/common.tcl
load_design 6_eco2_0_start.odb 6_eco2_0_start.sdc
eco2_read_lists $::env(ECO2_EDITS)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Take the spare gates' pins off their tie nets and onto the cone. Their
# hold against repair is lifted for the edit and set again after it.
set held_nets {}
foreach gate $eco2_gates {
  lassign $gate name pins
  set inst [eco2_inst $block $name]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  dict for {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {[lsearch -exact $eco2_new_nets $net_name] < 0} {
        error "ECO 2 patch: no net $net_name"
      }
      set net [odb::dbNet_create $block $net_name]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO 2 patch: no pin $pin on $name"
    }
    set old [$iterm getNet]
    if {$old eq $net} {
      continue
    }
    foreach touched [list $old $net] {
      if {$touched ne "NULL" && [$touched isDoNotTouch]} {
        $touched setDoNotTouch 0
        lappend held_nets $touched
      }
    }
    if {$old ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  $inst setDoNotTouch $held
}
foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

# Move the register's input onto the new cone
lassign $eco2_target register pin
set iterm [[eco2_inst $block $register] findITerm $pin]
if {[[$iterm getNet] getName] ne $eco2_old_net} {
  error "ECO 2 patch: $register/$pin is on [[$iterm getNet] getName], not on $eco2_old_net"
}
$iterm disconnect
$iterm connect [eco2_net $block $eco2_output]
puts "ECO 2 patch: $register/$pin moved from $eco2_old_net to [[$iterm getNet] getName]"
foreach gate $eco2_gates {
  lassign $gate name pins
  puts "ECO 2 patch: spare $name ([[[eco2_inst $block $name] getMaster] getName]) [join [lmap {pin net} $pins {string cat $pin = $net}] {, }]"
}

# Apply a test's edit, which the guard must refuse
if {[info exists ::env(ECO2_EDIT)] && $::env(ECO2_EDIT) ne ""} {
  puts "ECO 2 patch: applying $::env(ECO2_EDIT)"
  source $::env(ECO2_EDIT)
}

# Take out the wires of every net whose pins changed
set destroyed 0
foreach name $eco2_route {
  set wire [[eco2_net $block $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO 2 patch: [llength $eco2_route] nets to route ($destroyed with wires taken out),\
  $cells_before cells before and [llength [$block getInsts]] after"

eco2_save_lists $::env(RESULTS_DIR)/6_eco2_1_patch.tcl
set out [open $::env(RESULTS_DIR)/6_eco2_1_patch.nets w]
puts $out [join $eco2_route "\n"]
close $out
orfs_write_db $::env(RESULTS_DIR)/6_eco2_1_patch.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco2_1_patch.sdc
write_def $::env(RESULTS_DIR)/6_eco2_1_patch.def
