set results $::env(RESULTS_DIR)
read_db $results/3_2_detail_place.odb
source flow/libraries.tcl
read_sdc constraints/efpga_tile/flow.sdc

# The top derates the view's arcs itself.
unset_timing_derate

# The placed tile has no clock tree yet, so the view times its registers
# with ideal clocks and estimated wires. Each corner is written in a
# session of its own, since one with several corners gives every view the
# slow clock-to-output.
estimate_parasitics -placement
write_timing_model -library_name efpga_tile_$corner_view -cell_name efpga_tile \
    $results/efpga_tile_$corner_view.lib
