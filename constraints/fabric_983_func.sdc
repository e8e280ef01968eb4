# Fabric top level at 983.04 MHz, functional mode

# Times in ps, loads in fF. The eight tiles are hardened blocks: their own
# constraints hold their insides, and these name only the top's leaf pins,
# ports and the tiles' pins.
set fabric_period 1017.25
set cfg_period 2000.0

# Clocks
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 34.88 [get_clocks fabric_clk]
set_clock_uncertainty -setup 60.0 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8.0 [get_clocks {fabric_clk cfg_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Keep every scan flop on its functional data
set_case_analysis 0 [get_ports scan_en]
# Keep every clock gate under its functional enable and both reset synchronisers in use
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]
set_load 10.0 [get_ports {user_out[*]}]

# Port budgets count from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival fabric_clk]
set cfg [at_mean_arrival cfg_clk]

# cfg_clk: frame stream and register port, beside the network-on-chip
set_input_delay {*}$cfg -max 800.0 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*] s_axis_tuser[*]}]
set_input_delay {*}$cfg -min 0.0 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*] s_axis_tuser[*]}]
set_output_delay {*}$cfg -max 800.0 [get_ports s_axis_tready]
set_output_delay {*}$cfg -min 0.0 [get_ports s_axis_tready]
set_input_delay {*}$cfg -max 800.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$cfg -max 800.0 [get_ports {reg_ack reg_err reg_rdata[*]}]
set_output_delay {*}$cfg -min 0.0 [get_ports {reg_ack reg_err reg_rdata[*]}]

# fabric_clk: user I/O, to the DSP subsystem across the die
# The outside keeps the release's 580 ps each way, so the top has
# 1017.25 - 34.88 - 580 = 402.37 ps from its register to the pin.
set_input_delay {*}$fabric -max 580.0 [get_ports {user_in[*]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {user_in[*]}]
set_output_delay {*}$fabric -max 580.0 [get_ports {user_out[*]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {user_out[*]}]

# Scan chains, idle in this mode: 0 to 7 on fabric_clk, 8 to 15 on cfg_clk, half the period each way
set fabric_chains {}
set cfg_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend fabric_chains "scan_in\[$chain\]"
  lappend cfg_chains "scan_in\[[expr {$chain + 8}]\]"
}
set_input_delay {*}$fabric -max [expr {$fabric_period / 2}] [get_ports $fabric_chains]
set_input_delay {*}$fabric -min 0.0 [get_ports $fabric_chains]
set_input_delay {*}$cfg -max [expr {$cfg_period / 2}] [get_ports $cfg_chains]
set_input_delay {*}$cfg -min 0.0 [get_ports $cfg_chains]
set_output_delay {*}$fabric -max [expr {$fabric_period / 2}] [get_ports [string map {scan_in scan_out} $fabric_chains]]
set_output_delay {*}$fabric -min 0.0 [get_ports [string map {scan_in scan_out} $fabric_chains]]
set_output_delay {*}$cfg -max [expr {$cfg_period / 2}] [get_ports [string map {scan_in scan_out} $cfg_chains]]
set_output_delay {*}$cfg -min 0.0 [get_ports [string map {scan_in scan_out} $cfg_chains]]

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
# The tile bounds its half of the one-period bound up to its pin, and the top
# the other half from the pin to the copy.
# Bound the identifiers, which the copies load only while no swap is pending and the live planes hold still
set_max_delay 508.5 -ignore_clock_latency -through [get_pins {u_tile_*/region_id[*]}] -to [get_pins {u_region_id_*.copy_q*/D}]
# The copies never sample an identifier while it changes
set_false_path -hold -through [get_pins {u_tile_*/region_id[*]}] -to [get_pins {u_region_id_*.copy_q*/D}]

# Crossings: reset ports into their synchronisers
# Bound the fabric reset, which asserts at any time and clears its synchroniser's stretch flops at once
set_max_delay 1017.0 -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_cells {u_fabric_reset_sync.stretch_q*}]
# The asynchronous assertion has no hold relation to the clock
set_false_path -hold -from [get_ports fabric_rst_n] -to [get_cells {u_fabric_reset_sync.stretch_q*}]
# Bound the configuration reset, which asserts at any time and clears its synchroniser's stretch flops at once
set_max_delay 1017.0 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_cells {u_cfg_reset_sync.stretch_q*}]
# The asynchronous assertion has no hold relation to the clock
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_cells {u_cfg_reset_sync.stretch_q*}]
# Bound the configuration reset where it gates s_axis_tready, reg_ack and the read data at once,
# through the stretch flops' clear or the test-mode bypass, as both ports must fall within the cycle
set_max_delay 1017.0 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_ports {s_axis_tready reg_ack reg_err reg_rdata[*]}]
# The reset falls at any time and has no hold relation to the clock
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_ports {s_axis_tready reg_ack reg_err reg_rdata[*]}]
# Bound the same fall into the ingest and the first stage that aligns the reset to the clock
set_max_delay 1017.0 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_pins {u_cfg_reset_sync.early_q*/D u_ingest.valid_q*/D u_ingest.u_frame_gate.u_icg/ENA}]
# The reset falls at any time and has no hold relation to the clock
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_pins {u_cfg_reset_sync.early_q*/D u_ingest.valid_q*/D u_ingest.u_frame_gate.u_icg/ENA}]
