# Scan flop swap

# Each flop becomes its scan twin under the same name, with the same clock,
# data and output nets and scan_en on its SE pin. SI stays open until the
# chains are stitched after the first global placement. The flow's own
# scan_replace crashes on this platform, so the swap is done here in odb.
set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_S?L)$} [$master getName] -> edge rest]} {
    continue
  }
  set twin [$db findMaster SDF${edge}${rest}]
  if {$twin eq "NULL"} {
    utl::error FLW 901 "No scan twin for [$master getName]"
  }

  # Refuse a twin that layout may not use
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern [$twin getName]]} {
      utl::error FLW 903 "The scan twin [$twin getName] of [$inst getName] is barred by $pattern"
    }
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

# Leave no plain flop behind
set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$plain > 0} {
  utl::error FLW 902 "$plain flops have no scan twin"
}
puts "Scan swap: $swapped flops replaced by their scan twins"

# Read the constraints again: the exceptions that named pins of the replaced
# flops went with them, and the flow writes this stage's constraints next
read_sdc $::env(FUNC_SDC_FILE)
