set results $::env(RESULTS_DIR)
read_db $results/final.odb
source flow/libraries.tcl

# The flow constraints give the inputs a slew and no driving cell, whose
# delay would enter every arc of the view. The port budgets count from the
# tree's mean arrival.
set ::clock_tree_built 1
read_sdc constraints/efpga_tile/flow.sdc
read_spef $results/final.spef

# The top derates the view's arcs itself.
unset_timing_derate

# Each corner is written in a session of its own, since one with several
# corners gives every view the slow clock-to-output.
write_timing_model -library_name efpga_tile_$corner_view -cell_name efpga_tile \
    $results/efpga_tile_$corner_view.lib
