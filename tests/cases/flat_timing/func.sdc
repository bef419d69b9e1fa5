create_clock -name cfg_clk -period 40 [get_ports cfg_clk]
set_input_delay -clock cfg_clk -max 0 [get_ports data_in]
set_input_delay -clock cfg_clk -min 50 [get_ports data_in]
set_output_delay -clock cfg_clk 0 [get_ports {data_out[*]}]
