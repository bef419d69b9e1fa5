set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
read_db $results/3_1_global_place.odb
source flow/libraries.tcl
source flow/$design/settings.tcl
read_sdc constraints/$design/flow.sdc
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# REPAIR
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area
set timing_report $results/3_2_detail_place.timing.txt
report_checks -path_delay max -group_path_count 1 -format end > $timing_report
foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -group_path_count 5 \
        -fields {slew capacitance fanout} -format full_clock_expanded >> $timing_report
}

write_db $results/3_2_detail_place.odb
write_def $results/3_2_detail_place.def

# CONGESTION
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
global_route -allow_congestion -verbose -congestion_report_file $results/3_2_detail_place.congestion.rpt
