set results $::env(RESULTS_DIR)
read_db $results/2_1_floorplan.odb
source flow/libraries.tcl
source flow/efpga_tile/settings.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2 under every row, upright M5 straps, and M6 straps that
# are also the supply pins, where the top grid lands from M7 over the whole
# tile.
define_pdn_grid -name tile_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile_grid -layer M1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid tile_grid -layer M2 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid tile_grid -layer M5 -width $M5_STRAP_WIDTH -spacing $M5_STRAP_SPACING \
    -pitch $M5_STRAP_PITCH -offset [expr {$M5_STRAP_PITCH / 2}]
add_pdn_stripe -grid tile_grid -layer M6 -width $M6_STRAP_WIDTH -spacing $M6_STRAP_SPACING \
    -pitch $M6_STRAP_PITCH -offset [expr {$M6_STRAP_PITCH / 2}]
add_pdn_connect -grid tile_grid -layers {M1 M2}
add_pdn_connect -grid tile_grid -layers {M2 M5}
add_pdn_connect -grid tile_grid -layers {M5 M6}
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# SCAN SWAP
set ::scan_level efpga_tile
source flow/scan/swap.tcl

write_db $results/2_2_power_grid.odb
write_def $results/2_2_power_grid.def
