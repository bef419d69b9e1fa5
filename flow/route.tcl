set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
read_db $results/4_cts.odb
source flow/corners.tcl
source flow/modes.tcl
source flow/reports.tcl
source flow/$design/settings.tcl
set ::clock_tree_built 1
read_modes
set_wire_rc -clock -layer $CLOCK_LAYER
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
unset_dont_use $HOLD_CELLS

# GLOBAL ROUTE
# Without -allow_congestion the stage stops on overflow.
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
global_route -verbose -congestion_report_file $results/5_1_global_route.congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_global_route

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $HOLD_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
report_stage 5_1_repaired

write_db $results/5_1_global_route.odb

# DETAILED ROUTE
detailed_route -top_routing_layer $MAX_ROUTING_LAYER -output_drc $results/5_2_route.drc.rpt -verbose 1

# The router's own check runs again on the finished wires, and a marker
# stops the flow.
drt::check_drc -output_file $results/5_2_route.check.rpt
set violations 0
foreach category [[ord::get_db_block] getMarkerCategories] {
    incr violations [$category getMarkerCount]
}
puts "Router DRC markers: $violations"

write_db $results/5_2_route.odb
write_def $results/5_2_route.def

if {$violations > 0} {
    error "detailed routing left $violations DRC markers, see $results/5_2_route.check.rpt"
}
