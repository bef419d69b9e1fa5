set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
read_db $results/5_3_eco.odb
source flow/corners.tcl
source flow/modes.tcl
source flow/reports.tcl
source flow/$design/settings.tcl
set ::clock_tree_built 1
read_modes

# FILL
# Plain fillers only, since decap cells placed after routing can break the
# spacing to the wires.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $FILL_CELLS $results/final.v
write_sdc -mode func $results/final.sdc

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef

report_stage 6_final
