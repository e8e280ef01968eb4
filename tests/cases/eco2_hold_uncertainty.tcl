# ECO 2 check test: hold that the layout cannot meet

# Ask 200 ps of hold uncertainty in both modes, far past every hold slack
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold 200.0 [all_clocks]
}
set_mode func
puts "ECO 2 test: hold uncertainty 200 ps on every clock"
