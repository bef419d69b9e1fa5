set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
read_db $results/3_2_detail_place.odb
source flow/corners.tcl
source flow/modes.tcl
source flow/$design/settings.tcl
read_sdc constraints/$design/flow.sdc
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# CLOCK WIRES
# The platform prices clock wires at about 51 ohm/um, but the trees route
# on M5 at 19.
set_wire_rc -clock -layer $CLOCK_LAYER

# CLOCK TREES
clock_tree_synthesis -root_buf $CLOCK_ROOT_BUFFER -buf_list $CLOCK_BUFFERS \
    -sink_clustering_size $CLOCK_CLUSTER_SIZE -sink_clustering_max_diameter $CLOCK_CLUSTER_DIAMETER \
    -max_skew $CLOCK_MAX_SKEW

# TREE BALANCE
# Where two clock pins carry one test clock, the earlier tree is delayed at
# its root until both reach their registers together, so that the paths
# between them see only the skew at the pins.
set ::clock_tree_built 1
if {[llength $BALANCED_CLOCKS]} {
    lassign $BALANCED_CLOCKS first second
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival $second slow] - [mean_clock_arrival $first slow]}]
    set early [expr {$gap > 0 ? $first : $second}]
    set root [get_nets -of_objects [get_ports $early]]
    while {abs($gap) > $BALANCE_TOLERANCE} {
        insert_buffer -net $root -buffer_cell $CLOCK_DELAY_CELL -buffer_name ${early}_delay -net_name ${early}_delay
        estimate_parasitics -placement
        set last $gap
        set gap [expr {[mean_clock_arrival $second slow] - [mean_clock_arrival $first slow]}]
        puts [format "Tree balance: %s delayed, %s arrives %.1f ps after %s" $early $second $gap $first]
        if {abs($gap) >= abs($last)} {
            error "the delay at the root of $early does not close the gap between the trees"
        }
    }
}

# PORT BUDGETS
# Port delays count from the mean clock arrival once the tree stands, so
# every mode is read again.
read_modes
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup

# Every scan hop needs the test-mode hold uncertainty, so the delay cells,
# which give about twice the delay of a buffer for their area, are freed.
unset_dont_use $HOLD_CELLS
repair_timing -hold -hold_margin $HOLD_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
source flow/reports.tcl
report_stage 4_cts

write_db $results/4_cts.odb
write_def $results/4_cts.def
