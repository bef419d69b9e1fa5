# CLOCKS
# In test mode the top drives both clock pins from cfg_clk, through different
# trees, so one clock stands on both. Hold on every path gets the 30 ps of
# test-mode skew allowed between the two pins.
create_clock -name cfg_clk -period 5000 [get_ports {cfg_clk fabric_clk}]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 38 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Test mode: the ring clock gates are open for scan.
set_case_analysis 1 [get_ports test_mode]
# Capture mode: every flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# LINK PORTS
set link_inputs [get_ports {down_link[*] fabric_rst_n}]
set_input_delay {*}[at_mean_arrival cfg_clk] -max 765 $link_inputs
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 $link_inputs
set_output_delay {*}[at_mean_arrival cfg_clk] -max 765 [get_ports {up_link[*]}]
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports {up_link[*]}]

# RING PORTS
set_input_delay {*}[at_mean_arrival cfg_clk] -max 2000 [get_ports {ring_in[*]}]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}[at_mean_arrival cfg_clk] -max 2000 [get_ports {ring_out[*]}]
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports {ring_out[*]}]
set ring_controls [get_ports {cfg_shift cfg_capture}]
set_input_delay {*}[at_mean_arrival cfg_clk] -max 2500 $ring_controls
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 $ring_controls

# SCAN PORTS
# The scan ports carry nothing while scan_en is low, so one cfg_clk period
# bounds them, hold cut.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 5000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
