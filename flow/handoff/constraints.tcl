set results $::env(RESULTS_DIR)
set mode $::env(MODE)
read_db $results/final.odb
source flow/libraries.tcl

# Written from the routed top, so that each budget names the register
# nearest its clock's mean arrival and the file sources nothing.
set ::clock_tree_built 1
read_sdc constraints/efpga_top/$mode.sdc
write_sdc $::env(HANDOFF_DIR)/efpga_top_$mode.sdc
