# CLOCKS
create_clock -name fabric_clk -period 1176 [get_ports fabric_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Configuration mode: the ring clock gates follow cfg_shift, and scan is idle.
set_case_analysis 0 [get_ports test_mode]
# Configuration mode: every flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]
# Configuration mode: the fabric is held in reset while the ring shifts.
set_case_analysis 0 [get_ports fabric_rst_n]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# FABRIC CLOCK PORTS
set fabric_inputs [get_ports {down_link[*] fabric_rst_n}]
set_input_delay {*}[at_mean_arrival fabric_clk] -max 765 $fabric_inputs
set_input_delay {*}[at_mean_arrival fabric_clk] -min 0 $fabric_inputs
set_output_delay {*}[at_mean_arrival fabric_clk] -max 765 [get_ports {up_link[*]}]
set_output_delay {*}[at_mean_arrival fabric_clk] -min 0 [get_ports {up_link[*]}]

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

# QUASI-STATIC CONFIGURATION
set config_flops [get_cells -hierarchical *config_q*]
set ring_flops [get_cells -hierarchical {*config_q* *status_q*}]

# Configuration bits change only while the fabric is held or its clock is
# stopped, and 4 cfg_clk cycles pass before it runs again: one cfg_clk period
# bounds these paths and their hold is cut.
set_max_delay 5000 -ignore_clock_latency -from $config_flops -to [get_clocks fabric_clk]
set_false_path -hold -from $config_flops -to [get_clocks fabric_clk]

# From the fabric tree into the ring tree run the status capture, which the
# controller makes only with the fabric clock stopped, and the scan hop where
# each chain changes tree, idle while scan_en is low. Both get the same
# static bound.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks fabric_clk] -to $ring_flops
set_false_path -hold -from [get_clocks fabric_clk] -to $ring_flops
