set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
read_db $results/2_2_power_grid.odb
source flow/libraries.tcl
source flow/$design/settings.tcl

# CONSTRAINTS
# A constraint that matches nothing warns, and the stage stops on it as on
# an endpoint that nothing times.
utl::teeStringBegin
read_sdc constraints/$design/flow.sdc
set sdc_messages [utl::teeStringEnd]
if {[string match "*WARNING*" $sdc_messages]} {
    error "constraints/$design/flow.sdc gave warnings"
}
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    error "constraints/$design/flow.sdc leaves paths unconstrained"
}

# GLOBAL PLACEMENT
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

# SCAN STITCH
set ::scan_level $design
source flow/scan/stitch.tcl

global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

write_db $results/3_1_global_place.odb
write_def $results/3_1_global_place.def
