# Ruidoso core, for clock gating in synthesis

# Group clocks
# Synthesis gates registers only on a clock from a port, so the core is built alone, with the group
# clocks as its ports. The three groups carry core_clk in function.
create_clock -name core_clk -period 8.566 [get_ports {clk_group0 clk_group1 clk_group2}]
set_clock_uncertainty -setup 0.257 [get_clocks core_clk]

# RMII clock
create_clock -name rmii_clk -period 20.0 [get_ports rmii_clk]
set_clock_uncertainty -setup 0.600 [get_clocks rmii_clk]
set_clock_groups -asynchronous -group core_clk -group rmii_clk

# Resets and scan enable
# The resets leave synchronizers of their own clock.
set_input_delay -clock core_clk 0.5 [get_ports {core_rst_n dp_rst_n scan_en}]
set_input_delay -clock rmii_clk 0.5 [get_ports rmii_rst_n]

# Line and RMII inputs, through their pads
set_input_delay -clock core_clk 0.5 [get_ports {rx_clk[*] rx_data[*]}]
set_input_delay -clock rmii_clk 10.0 [get_ports {rmii_crs_dv rmii_rx_er rmii_rxd[*]}]

# Outputs, through their pads
set_output_delay -clock rmii_clk 8.0 [get_ports {rmii_tx_en rmii_txd[*]}]
set_output_delay -clock core_clk 1.3 [get_ports {tx_data[*] tx_clk datapath_reset_request rmii_reset_request}]
