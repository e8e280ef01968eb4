# Fabric scan flop swap

# Each of the top's own flops becomes its scan twin under the same name,
# with scan_en on SE and SI open until the chains are stitched. The flops
# with an asynchronous clear are the reset synchronisers' stretch stages,
# which stay out of the chains, and the tiles are hardened blocks.
set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match DFFASRHQN* [$master getName]]} {
    incr kept
    continue
  }
  if {![regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_S?L)$} [$master getName] -> edge rest]} {
    continue
  }
  set twin [$db findMaster SDF${edge}${rest}]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "No scan twin for [$master getName]"
  }

  # Note the nets, then replace the instance
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}

# Leave no other plain flop or latch behind
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name] && ![string match DFFASRHQN* $name]} {
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 912 "$plain flops have no scan twin"
}
puts "Scan swap: $swapped flops replaced by their scan twins, $kept asynchronous reset stages kept"

# Read the constraints again, as the exceptions on the replaced flops' pins went with them
read_sdc $::env(FUNC_SDC_FILE)
