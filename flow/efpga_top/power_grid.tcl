set results $::env(RESULTS_DIR)
read_db $results/2_1_floorplan.odb
source flow/libraries.tcl
source flow/efpga_top/settings.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails under the rows and M5 straps feed the spine's cells. M7 runs over
# the whole macro and lands on the tiles' M6 pins; dense M8 and M9 straps
# carry the current from the bumps, which sit over the whole macro, and M9
# holds the supply pins. M5 and M7 both run upright and never cross, so
# sparse M6 straps join them; the grid cuts every strap round the tiles,
# whose M6 is their own, so that M6 straps stand in the spine, the channels
# and the margin alone, and cut round the register-file pairs. The spine's
# cells hang on narrow M5 straps between M6 pairs, and the drop along a
# strap grows with the square of the span between pairs and with the
# current that the strap carries. With two pairs 31 um apart and M5 at the
# tile's 5.4 um pitch, the spine's middle rows dropped up to 24 mV at the
# peak workload. SPINE_M6_PAIRS pairs, half a pitch from the spine's edges
# and none at its crowded middle, and M5 straps at half the tile's pitch
# keep that span and current small. The pairs stop at the register-file
# pairs, where M6 is the one horizontal routing layer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_height [expr {double([[[ord::get_db] findMaster efpga_tile] getHeight]) / $dbu}]
set m6_pitch [expr {$SPINE_HEIGHT / $SPINE_M6_PAIRS}]
set m6_offset [expr {fmod($tile_height + $m6_pitch / 2, $m6_pitch)}]
define_pdn_grid -name top_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid top_grid -layer M1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid top_grid -layer M2 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid top_grid -layer M5 -width $M5_STRAP_WIDTH -spacing $M5_STRAP_SPACING \
    -pitch $M5_STRAP_PITCH -offset [expr {$M5_STRAP_PITCH / 2}]
add_pdn_stripe -grid top_grid -layer M6 -width $M6_STRAP_WIDTH -spacing $M6_STRAP_SPACING \
    -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top_grid -layer M7 -width $M7_STRAP_WIDTH -spacing $M7_STRAP_SPACING \
    -pitch $M7_STRAP_PITCH -offset [expr {$M7_STRAP_PITCH / 2}]
add_pdn_stripe -grid top_grid -layer M8 -width $UPPER_STRAP_WIDTH -spacing $UPPER_STRAP_SPACING \
    -pitch $UPPER_STRAP_PITCH -offset [expr {$UPPER_STRAP_PITCH / 2}]
add_pdn_stripe -grid top_grid -layer M9 -width $UPPER_STRAP_WIDTH -spacing $UPPER_STRAP_SPACING \
    -pitch $UPPER_STRAP_PITCH -offset [expr {$UPPER_STRAP_PITCH / 2}]
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
# Default M6 to M7 vias break the V6 spacing rule, so their cuts are spread.
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M7 M8}

# Default M8 to M9 vias break the cut spacing rule, so their cuts are spread.
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# TILES
# Default M6 to M7 vias break the V6 spacing rule, so their cuts are spread.
define_pdn_grid -name tile_grid -voltage_domains CORE -macro -cells efpga_tile
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch 0.078

# REGISTER FILES
# Each register file draws its current through 45 M4 rails per net. The
# spine's narrow M5 straps would carry it tens of um to an M6 strap, so each
# register file gets its own wide M5, M6 and M7 straps up to the M8 mesh.
# Its M6 straps are few, since across a register-file pair M6 is the one
# horizontal routing layer: three pairs, one at its middle, so that no M5
# strap runs more than 5.6 um to one. With two pairs the register files'
# own supply nodes dropped 15.9 mV at the peak workload, the most of the
# top. The upright straps keep out of the halo, where the signal wires turn
# into the pins.
define_pdn_grid -name register_file_grid -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo [list $MACRO_HALO $MACRO_HALO $MACRO_HALO $MACRO_HALO]
add_pdn_stripe -grid register_file_grid -layer M5 -width $SRAM_M5_WIDTH -spacing $SRAM_M5_SPACING \
    -pitch $SRAM_M5_PITCH -offset [expr {$MACRO_HALO + $SRAM_M5_PITCH / 4}]
add_pdn_stripe -grid register_file_grid -layer M6 -width $M6_STRAP_WIDTH -spacing $M6_STRAP_SPACING \
    -pitch $SRAM_M6_PITCH -offset [expr {$SRAM_M6_PITCH / 2}]
add_pdn_stripe -grid register_file_grid -layer M7 -width $M7_STRAP_WIDTH -spacing $M7_STRAP_SPACING \
    -pitch $SRAM_M7_PITCH -offset [expr {$MACRO_HALO + $SRAM_M7_PITCH / 4}]
add_pdn_connect -grid register_file_grid -layers {M4 M5}
add_pdn_connect -grid register_file_grid -layers {M5 M6}
add_pdn_connect -grid register_file_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_file_grid -layers {M7 M8}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# SCAN SWAP
set ::scan_level efpga_top
source flow/scan/swap.tcl

write_db $results/2_2_power_grid.odb
write_def $results/2_2_power_grid.def
