set results $::env(RESULTS_DIR)
set mode $::env(MODE)
read_db $results/final.odb
source flow/libraries.tcl

# The constraints that the view was written from, without derates, as the
# view has none.
set ::clock_tree_built 1
read_sdc constraints/efpga_top/handoff_$mode.sdc
read_spef $results/final.spef
unset_timing_derate

# PORT DELAYS
# Each sampled port counts from the ideal edge of its clock, as the view's
# arcs do. With the budgets' reference registers the worst path from a port
# need not be the one with the largest arc, since the common part of the
# clock paths differs from one register to the next.
foreach {port clock} $::env(PORTS) {
    if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}
report_worst_slack -max
report_worst_slack -min

# WORST PATHS
set stream [open $::env(REPORT) w]
foreach {port clock} $::env(PORTS) {
    set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
        with_output_to_variable text {report_checks $side [get_ports $port] -path_delay $delay -digits 3}
        puts $stream "PORT $port $delay"
        puts $stream $text
    }
}
close $stream
