# FLOORPLAN
set PLACE_SITE asap7sc7p5t
set CORE_MARGIN 4.32            ;# room for the ring and scan wires round the outer tiles
set TILE_CHANNEL 10.8           ;# at most 12 um between tiles in a row
set SPINE_HEIGHT 60.48          ;# from the worst vertical cut, see floorplan.tcl
set SRAM_GAP 2.16               ;# between the two register files of a pair
set MACRO_HALO 1.08
set REGISTER_BAND_DENSITY 0.25   ;# link and SoC registers, with room for scan and buffers
set PIN_LAYER M4
set PIN_PITCH 0.144             ;# three M4 tracks
set TAP_CELL TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25

# POWER GRID
set RAIL_WIDTH 0.018
set M5_STRAP_WIDTH 0.12
set M5_STRAP_SPACING 0.072
set M5_STRAP_PITCH 5.4
set M7_STRAP_WIDTH 0.544
set M7_STRAP_SPACING 0.48
set M7_STRAP_PITCH 10.8
set UPPER_STRAP_WIDTH 1.6       ;# M8 and M9, each rail 40% of the layer
set UPPER_STRAP_SPACING 0.4
set UPPER_STRAP_PITCH 4.0

# PLACEMENT
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set PLACE_DENSITY 0.35             ;# the spine is bound by its horizontal tracks, not its area
set ROUTING_LAYER_ADJUSTMENT 0.25
