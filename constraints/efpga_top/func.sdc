# CLOCKS
create_clock -name fabric_clk -period 1176 [get_ports fabric_clk]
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
# Functional mode: the clock mux passes fabric_clk and the clock gates follow
# their enables. test_mode is the TAP's scan-select register, which
# stores the value and drives QN.
set_case_analysis 1 [get_pins {u_jtag_tap.test_mode*/QN}]
# Functional mode: every flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the BIST is idle, so the user ports own the register
# files. busy stores the value and drives QN.
set_case_analysis 1 [get_pins {u_bist_sequencer.busy*/QN}]

# CLOCK MUX
# The mux is the first cell past the fabric_clk pin that is not a buffer:
# the layout puts one buffer at the port after the clock trees. Its gates
# keep a redundant term through which cfg_clk would still pass the held
# select, so cfg_clk is stopped at its output.
proc net_loads {net driver} {
    set names [lmap cell [get_cells -of_objects $net] {get_full_name $cell}]
    get_cells [lsearch -all -inline -not -exact [lsort -unique $names] $driver]
}
set clock_mux [net_loads [get_nets fabric_clk] ""]
while {[get_property [get_lib_cells -of_objects $clock_mux] is_buffer]} {
    set buffer_output [get_nets -of_objects [get_pins -of_objects $clock_mux -filter "direction == output"]]
    set clock_mux [net_loads $buffer_output [get_full_name $clock_mux]]
}
set_sense -type clock -stop_propagation -clocks [get_clocks cfg_clk] [get_pins -of_objects $clock_mux -filter "direction == output"]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# SOC PORTS
set soc_inputs [get_ports {soc_in[*]}]
set soc_outputs [get_ports {soc_out[*] soc_out_advance}]
set_input_delay {*}[at_mean_arrival fabric_clk] -max 590 $soc_inputs
set_input_delay {*}[at_mean_arrival fabric_clk] -min 0 $soc_inputs
set_output_delay {*}[at_mean_arrival fabric_clk] -max 590 $soc_outputs
set_output_delay {*}[at_mean_arrival fabric_clk] -min 0 $soc_outputs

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
# The scan ports carry nothing while scan_en is low, so one cfg_clk period
# bounds them, hold cut.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 5000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# RESETS
# fabric_rst_n and cfg_rst_n enter the two-flop synchronizer of their domain
# and trst_n is asserted asynchronously at the TAP, so each is bounded from
# its pin with hold cut. The input delays only name the clock of the first
# stage, so that its D pin is timed.
set_input_delay {*}[at_mean_arrival fabric_clk] 0 [get_ports fabric_rst_n]
set_input_delay {*}[at_mean_arrival cfg_clk] 0 [get_ports cfg_rst_n]
set reset_ports [get_ports {fabric_rst_n cfg_rst_n trst_n}]
set_max_delay 1176 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# QUASI-STATIC CONFIGURATION
# Configuration bits change only while the fabric is held or its clock is
# stopped, and 4 cfg_clk cycles pass before it runs again: one cfg_clk period
# bounds these paths and their hold is cut.
set config_flops [get_cells -hierarchical *config_q*]
set_max_delay 5000 -ignore_clock_latency -from $config_flops -to [get_clocks fabric_clk]
set_false_path -hold -from $config_flops -to [get_clocks fabric_clk]

# CROSSINGS
# Between the fabric domain and the ring controller run the hold and stop
# requests and acknowledges and the BIST status, each into a two-flop
# synchronizer, and the scan hops of the spine's segments between the two
# trees, idle while scan_en is low. One fabric_clk period bounds them, hold
# cut.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks fabric_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks cfg_clk]

# Between the fabric domain and the TAP run the BIST start handshake through
# synchronizers, and the BIST results, which the TAP takes only after a
# synchronized done. One fabric_clk period bounds them, hold cut.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks fabric_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks tck]

# SCAN CHAINS
# Each chain enters a tile on the fabric tree, coming from the ring tree of
# the tile to its west. These hops carry nothing while scan_en is low, so
# one cfg_clk period bounds them, hold cut.
set tile_scan_inputs [get_pins -hierarchical {g_tile*/scan_in[*]}]
set_max_delay 5000 -ignore_clock_latency -through $tile_scan_inputs -to [get_clocks fabric_clk]
set_false_path -hold -through $tile_scan_inputs -to [get_clocks fabric_clk]
