# CLOCKS
# In test mode the clock mux drives the fabric tree from cfg_clk, so every
# flop but the TAP's runs on it, and fabric_clk reaches nothing.
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file has a typical view alone, so it gets 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# Shift mode: the clock mux passes cfg_clk and every clock gate is open.
# test_mode is the TAP's scan-select register, which stores the value
# and drives QN.
set_case_analysis 0 [get_pins {u_jtag_tap.test_mode*/QN}]
# Shift mode: fabric_clk reaches no flop. It is held, so that the mux's
# redundant term passes none of its edges.
set_case_analysis 0 [get_ports fabric_clk]
# Shift mode: every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# SOC PORTS
set soc_inputs [get_ports {soc_in[*]}]
set soc_outputs [get_ports {soc_out[*] soc_out_advance}]
set_input_delay {*}[at_mean_arrival cfg_clk] -max 590 $soc_inputs
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 $soc_inputs
set_output_delay {*}[at_mean_arrival cfg_clk] -max 590 $soc_outputs
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0 $soc_outputs

# RING PORTS
set ring_inputs [get_ports {ring_in[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out[*] ring_out_valid}]
set_input_delay {*}[at_mean_arrival cfg_clk] -max 2000 $ring_inputs
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 $ring_inputs
set_output_delay {*}[at_mean_arrival cfg_clk] -max 2000 $ring_outputs
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0 $ring_outputs

# JTAG PORTS
set_input_delay {*}[at_mean_arrival tck] -max 10000 [get_ports {tdi tms}]
set_input_delay {*}[at_mean_arrival tck] -min 0 [get_ports {tdi tms}]
set_output_delay {*}[at_mean_arrival tck] -max 10000 [get_ports tdo]
set_output_delay {*}[at_mean_arrival tck] -min 0 [get_ports tdo]

# SCAN PORTS
set_input_delay {*}[at_mean_arrival cfg_clk] -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival cfg_clk] -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports {scan_out[*]}]

# RESETS
# fabric_rst_n and cfg_rst_n enter the two-flop synchronizer of their domain
# and trst_n is asserted asynchronously at the TAP, so each is bounded from
# its pin with hold cut. The input delays only name the clock of the first
# stage, so that its D pin is timed.
set_input_delay {*}[at_mean_arrival cfg_clk] 0 [get_ports fabric_rst_n]
set_input_delay {*}[at_mean_arrival cfg_clk] 0 [get_ports cfg_rst_n]
set reset_ports [get_ports {fabric_rst_n cfg_rst_n trst_n}]
set_max_delay 1176 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# CROSSINGS
# Between the fabric tree, here on cfg_clk, and the TAP run the BIST start
# handshake through synchronizers, and the BIST results, which the TAP takes
# only after a synchronized done. One fabric_clk period bounds them, hold
# cut.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks cfg_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks tck]
