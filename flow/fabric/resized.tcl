# Fabric port buffers

# Buffer each output that the port buffering left out. It skips the scan
# outputs, whose AND gates the functional constraints hold at 0 through
# test_mode, so the gates would drive the pins themselves.
set block [ord::get_db_block]
set added 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver eq "" || [string match BUF* [$driver getName]]} {
    continue
  }
  set box [[lindex [$term getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net
  incr added
}
puts "Fabric: $added output ports buffered"
