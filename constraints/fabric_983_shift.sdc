# Fabric top level at 983.04 MHz, scan shift

# Times in ps, loads in fF
set shift_period 10000.0

# Clocks: both shift at 100 MHz
create_clock -name fabric_clk -period $shift_period [get_ports fabric_clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 300.0 [get_clocks {fabric_clk cfg_clk}]
set_clock_uncertainty -hold 8.0 [get_clocks {fabric_clk cfg_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Put every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]
# Open every clock gate, pass scan_out and take both resets past their synchronisers
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Port budgets count from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival fabric_clk]
set cfg [at_mean_arrival cfg_clk]

# Every port takes 4 ns of the shift period. The fabric reset and the user
# I/O belong to fabric_clk, with scan chains 0 to 7; the rest, with chains 8
# to 15, to cfg_clk.
set budget 4000.0
set fabric_inputs [list fabric_rst_n {user_in[*]}]
set fabric_outputs [list {user_out[*]}]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend fabric_inputs "scan_in\[$chain\]"
  lappend fabric_outputs "scan_out\[$chain\]"
}
set cfg_inputs [list cfg_rst_n s_axis_tvalid {s_axis_tdata[*]} {s_axis_tdest[*]} {s_axis_tuser[*]} reg_req reg_we {reg_addr[*]} {reg_wdata[*]}]
set cfg_outputs [list s_axis_tready reg_ack reg_err {reg_rdata[*]}]
for {set chain 8} {$chain < 16} {incr chain} {
  lappend cfg_inputs "scan_in\[$chain\]"
  lappend cfg_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$fabric -max $budget [get_ports $fabric_inputs]
set_input_delay {*}$fabric -min 0.0 [get_ports $fabric_inputs]
set_output_delay {*}$fabric -max $budget [get_ports $fabric_outputs]
set_output_delay {*}$fabric -min 0.0 [get_ports $fabric_outputs]
set_input_delay {*}$cfg -max $budget [get_ports $cfg_inputs]
set_input_delay {*}$cfg -min 0.0 [get_ports $cfg_inputs]
set_output_delay {*}$cfg -max $budget [get_ports $cfg_outputs]
set_output_delay {*}$cfg -min 0.0 [get_ports $cfg_outputs]

# Crossings: swap request and acknowledge
# Bound the request wire into its two-flop synchroniser at the 500 ps that the swap time allows
set_max_delay 500.0 -ignore_clock_latency -from [get_pins {u_swap_control.request_q*/CLK}] -to [get_pins {u_swap_control.u_request_sync.first_q*/D}]
# A synchroniser's first stage has no hold relation to the other clock
set_false_path -hold -from [get_pins {u_swap_control.request_q*/CLK}] -to [get_pins {u_swap_control.u_request_sync.first_q*/D}]
# Bound the acknowledge wire into its two-flop synchroniser at the 500 ps that the swap time allows
set_max_delay 500.0 -ignore_clock_latency -from [get_pins {u_swap_control.acknowledge_q*/CLK}] -to [get_pins {u_swap_control.u_acknowledge_sync.first_q*/D}]
# A synchroniser's first stage has no hold relation to the other clock
set_false_path -hold -from [get_pins {u_swap_control.acknowledge_q*/CLK}] -to [get_pins {u_swap_control.u_acknowledge_sync.first_q*/D}]

# Crossings: fabric reset state to the configuration side
# Bound the internal reset into its two-flop synchroniser at one grade period, as it cannot miss a reset of 16 fabric cycles
set_max_delay 1017.0 -ignore_clock_latency -from [get_pins {u_fabric_reset_sync.reset_q*/CLK}] -to [get_pins {u_swap_control.u_reset_state_sync.first_q*/D}]
# A synchroniser's first stage has no hold relation to the other clock
set_false_path -hold -from [get_pins {u_fabric_reset_sync.reset_q*/CLK}] -to [get_pins {u_swap_control.u_reset_state_sync.first_q*/D}]

# Crossings: swap mask to the sequencers
# Bound the mask, which loads as the request rises and is read only while the request is high
set_max_delay 1017.0 -ignore_clock_latency -from [get_pins {u_swap_control.mask_q*/CLK}] -to [get_pins {u_sequencer_*.go_q*/D u_sequencer_*.iso_clamp_q*/D}]
# The static mask needs no hold check across the clocks
set_false_path -hold -from [get_pins {u_swap_control.mask_q*/CLK}] -to [get_pins {u_sequencer_*.go_q*/D u_sequencer_*.iso_clamp_q*/D}]

# Crossings: region identifiers to their copies
# Bound the identifiers, which the copies load only while no swap is pending and the live planes hold still
set_max_delay 508.5 -ignore_clock_latency -through [get_pins {u_tile_*/region_id[*]}] -to [get_pins {u_region_id_*.copy_q*/D}]
# The copies never sample an identifier while it changes
set_false_path -hold -through [get_pins {u_tile_*/region_id[*]}] -to [get_pins {u_region_id_*.copy_q*/D}]

# Crossings: reset ports into their synchronisers
# Test mode bypasses the stretch flops and nothing reads them, so the release of their clear has no removal check
set_false_path -hold -from [get_ports {fabric_rst_n cfg_rst_n}] -to [get_cells {u_fabric_reset_sync.stretch_q* u_cfg_reset_sync.stretch_q*}]
