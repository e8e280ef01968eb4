# Tile at 983.04 MHz, scan shift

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
# Open every clock gate, so that shift reaches every flop
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads at the tile's edge
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Port budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival fabric_clk]
set cfg [at_mean_arrival cfg_clk]

# Scan chains: 0 to 3 on fabric_clk, 4 to 7 on cfg_clk
# The chains of a row pass from tile to tile, so each side of a port takes
# 40% of the shift period.
set scan_budget [expr {0.4 * $shift_period}]
set_input_delay {*}$fabric -max $scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$fabric -max $scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$cfg -max $scan_budget [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$cfg -min 0.0 [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$cfg -max $scan_budget [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$cfg -min 0.0 [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# fabric_clk: links, swap strobes and fabric reset, at the same share
set_input_delay {*}$fabric -max $scan_budget [get_ports {link_in_* iso_clamp swap_load flop_init fabric_rst_n}]
set_input_delay {*}$fabric -min 0.0 [get_ports {link_in_* iso_clamp swap_load flop_init fabric_rst_n}]
set_output_delay {*}$fabric -max $scan_budget [get_ports link_out_*]
set_output_delay {*}$fabric -min 0.0 [get_ports link_out_*]

# cfg_clk: frame ports and configuration reset
set_input_delay {*}$cfg -max $scan_budget [get_ports {frame_valid frame_index[*] frame_data[*] cfg_rst_n}]
set_input_delay {*}$cfg -min 0.0 [get_ports {frame_valid frame_index[*] frame_data[*] cfg_rst_n}]

# Crossings: shadow plane to live plane and clamp values
# Bound the load at one grade period, as no frame is written from the swap request to its acknowledge and the shadow plane holds still
set_max_delay 1017.0 -ignore_clock_latency -from [get_pins {u_shadow_plane.*bit_q*/CLK}] -to [get_pins {u_live_plane.*bit_q*/D clamp_values_q*/D}]
# The same static shadow plane needs no hold check across the clocks
set_false_path -hold -from [get_pins {u_shadow_plane.*bit_q*/CLK}] -to [get_pins {u_live_plane.*bit_q*/D clamp_values_q*/D}]

# Crossings: region identifier to the top's copies on cfg_clk
# Bound the identifier, which the copies load only while no swap is pending and the live plane holds still
set_max_delay 508.5 -ignore_clock_latency -from [get_pins {u_live_plane.*bit_q*/CLK}] -to [get_ports {region_id[*]}]
# The copies never sample the identifier while it changes
set_false_path -hold -from [get_pins {u_live_plane.*bit_q*/CLK}] -to [get_ports {region_id[*]}]
