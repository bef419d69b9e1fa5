# CLOCKS
# In test mode the top drives both clock pins from its cfg_clk, each through
# a tree of its own. The copy at the fabric_clk pin is generated from
# cfg_clk, so paths between the trees stay single-clock paths. Its master
# reaches it only at the top, which the timer notes with a warning.
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
create_generated_clock -name cfg_clk_fabric -source [get_ports cfg_clk] -divide_by 1 [get_ports fabric_clk]

# A path within one tree sees only that tree's own skew, which the
# propagated clocks carry, so it gets the plain uncertainty.
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# A path from the ring tree into the fabric tree also sees the skew between
# the two clock pins, which the top keeps within 75 ps: its two trees differ
# by up to 15 ps on average, and the derates part their early and late
# arrivals by up to 60 ps more at the slow corner.
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks cfg_clk_fabric] -setup 110
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks cfg_clk_fabric] -hold 83

# A path from the fabric tree back into the ring tree sees the same pin
# skew.
set_clock_uncertainty -from [get_clocks cfg_clk_fabric] -to [get_clocks cfg_clk] -setup 110
set_clock_uncertainty -from [get_clocks cfg_clk_fabric] -to [get_clocks cfg_clk] -hold 83

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Test mode: the ring clock gates are open for scan.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# FABRIC TREE PORTS
set link_inputs [get_ports {down_link[*] fabric_rst_n}]
set_input_delay {*}[at_mean_arrival cfg_clk_fabric] -max 765 $link_inputs
set_input_delay {*}[at_mean_arrival cfg_clk_fabric] -min 0 $link_inputs
set_output_delay {*}[at_mean_arrival cfg_clk_fabric] -max 765 [get_ports {up_link[*]}]
set_output_delay {*}[at_mean_arrival cfg_clk_fabric] -min 0 [get_ports {up_link[*]}]

# RING PORTS
set_input_delay {*}[at_mean_arrival cfg_clk] -max 2000 [get_ports {ring_in[*]}]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}[at_mean_arrival cfg_clk] -max 2000 [get_ports {ring_out[*]}]
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports {ring_out[*]}]
set ring_controls [get_ports {cfg_shift cfg_capture}]
set_input_delay {*}[at_mean_arrival cfg_clk] -max 2500 $ring_controls
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 $ring_controls

# SCAN PORTS
# Each chain enters on a fabric tree flop and leaves from a lockup latch on
# the ring tree.
set_input_delay {*}[at_mean_arrival cfg_clk_fabric] -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival cfg_clk_fabric] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival cfg_clk] -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports {scan_out[*]}]
