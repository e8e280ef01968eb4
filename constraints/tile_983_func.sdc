# Tile at 983.04 MHz, functional mode

# Times in ps, loads in fF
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
# Keep every clock gate under its functional enable
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads at the tile's edge
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Port budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival fabric_clk]
set cfg [at_mean_arrival cfg_clk]

# fabric_clk: links
# A link runs from a register of one tile to the link input register of its
# neighbour in one fabric period, less the setup uncertainty (982.37 ps).
# The split is the release's: the channel takes about 10 ps, the receiving
# side 230 ps, and the driving side the remaining 742.37 ps. So an output
# waits for 230 + 10 = 240 ps outside, and an input arrives
# 982.37 - 230 = 752.37 ps after the edge.
set channel 10.0
set link_receive 230.0
set_input_delay {*}$fabric -max [expr {$fabric_period - 34.88 - $link_receive}] [get_ports link_in_*]
set_input_delay {*}$fabric -min 0.0 [get_ports link_in_*]
set_output_delay {*}$fabric -max [expr {$link_receive + $channel}] [get_ports link_out_*]
set_output_delay {*}$fabric -min 0.0 [get_ports link_out_*]

# fabric_clk: swap strobes and fabric reset
# The region's sequencer stands beside the tile (about 70 ps from its clock
# to this pin) and the fabric reset comes from the top's reset register over
# up to 400 um. Each takes half the period, and the tile registers the strobes
# at its south edge.
set_input_delay {*}$fabric -max [expr {$fabric_period / 2}] [get_ports {iso_clamp swap_load flop_init fabric_rst_n}]
set_input_delay {*}$fabric -min 0.0 [get_ports {iso_clamp swap_load flop_init fabric_rst_n}]

# cfg_clk: frame ports and configuration reset
# The spine head register drives up to 400 um of repeated wire to the far
# column, about 350 ps at SS. The frame input register stands at the south
# edge, so the top gets 70% of the period and the tile keeps 540 ps.
set_input_delay {*}$cfg -max [expr {0.7 * $cfg_period}] [get_ports {frame_valid frame_index[*] frame_data[*] cfg_rst_n}]
set_input_delay {*}$cfg -min 0.0 [get_ports {frame_valid frame_index[*] frame_data[*] cfg_rst_n}]

# Scan chains, idle in this mode: 0 to 3 on fabric_clk, 4 to 7 on cfg_clk
set_input_delay {*}$fabric -max [expr {$fabric_period / 2}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$fabric -max [expr {$fabric_period / 2}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$cfg -max [expr {$cfg_period / 2}] [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$cfg -min 0.0 [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$cfg -max [expr {$cfg_period / 2}] [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$cfg -min 0.0 [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# Crossings: shadow plane to live plane and clamp values
# Bound the load at one grade period, as no frame is written from the swap request to its acknowledge and the shadow plane holds still
set_max_delay 1017.0 -ignore_clock_latency -from [get_pins {u_shadow_plane.*bit_q*/CLK}] -to [get_pins {u_live_plane.*bit_q*/D clamp_values_q*/D}]
# The same static shadow plane needs no hold check across the clocks
set_false_path -hold -from [get_pins {u_shadow_plane.*bit_q*/CLK}] -to [get_pins {u_live_plane.*bit_q*/D clamp_values_q*/D}]

# Crossings: region identifier to the top's copies on cfg_clk
# The tile takes half of the one-period bound up to its pin, and the top the
# other half from the pin to its copy.
# Bound the identifier, which the copies load only while no swap is pending and the live plane holds still
set_max_delay 508.5 -ignore_clock_latency -from [get_pins {u_live_plane.*bit_q*/CLK}] -to [get_ports {region_id[*]}]
# The copies never sample the identifier while it changes
set_false_path -hold -from [get_pins {u_live_plane.*bit_q*/CLK}] -to [get_ports {region_id[*]}]
