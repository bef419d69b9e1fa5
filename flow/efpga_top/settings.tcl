# FLOORPLAN
set PLACE_SITE asap7sc7p5t
set CORE_MARGIN 4.32            ;# room for the ring and scan wires round the outer tiles
set TILE_CHANNEL 10.8           ;# at most 12 um between tiles in a row
set SPINE_HEIGHT 62.64          ;# from the worst vertical cut, see floorplan.tcl
set SRAM_GAP 2.16               ;# between the two register files of a pair
set MACRO_HALO 1.08
set ROW_HALO_Y 1.35             ;# rows end a row short of the grid's halo, on a rail that meets M5
set REGISTER_BAND_DENSITY 0.25   ;# link and SoC registers, with room for scan and buffers
set PIN_LAYER M4
set PIN_PITCH 0.144             ;# three M4 tracks
set TAP_CELL TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25

# POWER GRID
set RAIL_WIDTH 0.018
set M5_STRAP_WIDTH 0.12
set M5_STRAP_SPACING 0.072
set M5_STRAP_PITCH 2.7          ;# half the tile's, for the spine's peak current density
set SPINE_M6_PAIRS 4            ;# M6 pairs across the spine, none at its crowded middle
set M6_STRAP_WIDTH 0.16         ;# the narrowest wide M6, about five of the spine's M6 tracks
set M6_STRAP_SPACING 0.072
set SRAM_M5_WIDTH 0.312          ;# M5 widths come from the kit's width table
set SRAM_M5_SPACING 0.096
set SRAM_M5_PITCH 2.16          ;# four pairs over a register file
set SRAM_M6_PITCH 11.2          ;# three pairs over a register file, one at its middle
set SRAM_M7_PITCH 4.32          ;# two pairs over a register file
set M7_STRAP_WIDTH 0.544
set M7_STRAP_SPACING 0.48
set M7_STRAP_PITCH 10.8
set UPPER_STRAP_WIDTH 0.48      ;# M8 and M9, each rail 43% of the layer
set UPPER_STRAP_SPACING 0.08    ;# straps from 0.5 um wide need 0.5 to 1.0 um apart
set UPPER_STRAP_PITCH 1.12

# SCAN
set ASYNC_INPUTS {fabric_rst_n cfg_rst_n}   ;# no chain may end on their synchronizers' first stages

# PLACEMENT
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set PLACE_DENSITY 0.28             ;# the spine is bound by its horizontal tracks, not its area
set ROUTING_LAYER_ADJUSTMENT 0.25

# CLOCK TREE
set CLOCK_LAYER M5
set CLOCK_ROOT_BUFFER BUFx16f_ASAP7_75t_L
set CLOCK_BUFFERS {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CLOCK_CLUSTER_SIZE 24
set CLOCK_CLUSTER_DIAMETER 20
set CLOCK_MAX_SKEW 20
set CLOCK_NDR root_only          ;# wide leaves overflowed the M5 entry to the tile clock pins
set BALANCED_CLOCKS {fabric_clk cfg_clk}   ;# the fabric tree runs from cfg_clk in shift and capture
set BALANCE_TOLERANCE 15          ;# over half the delay of one delay buffer
set CLOCK_DELAY_CELL BUFx4_ASAP7_75t_L
set CLOCK_PORT_BUFFER BUFx4_ASAP7_75t_L  ;# between a clock port and clock logic
set DETACHED_CLOCK_PINS {fakeregfile_128x64 {rclk wclk}}   ;# hung on the register tree after it is built
set HOLD_MARGIN 22               ;# flat timing read links into a tile up to 17 ps short of the view, in modes the flow skips
set HOLD_CELLS {HB*xp67_ASAP7_75t_*}
set HOLD_BUFFER_PERCENT 40

# ROUTING
# Across each register-file pair M6 is the one horizontal layer, with no
# pins or cells under it, and M6 overflowed there by a track at the
# uniform derating. M6, and M2 and M4 that feed it at the pair's edges, keep
# less in reserve.
set ROUTING_LAYER_ADJUSTMENTS {M2 0.20 M4 0.20 M6 0.10}
set GLOBAL_ROUTE_ITERATIONS 150  ;# the last overflow at the pairs took more than the usual 50
set PIN_ACCESS_MASTERS {fakeregfile_128x64}
set ALIGNED_CLOCK_PINS {efpga_tile fabric_clk cfg_clk capture}
set PIN_SKEW_AIM 15               ;# the tile's 75 ps budget less the derates' 60 ps at SS
set CLOCK_DELAY_STEP 30           ;# one delay cell ahead of a tile clock pin, from the route stage
set PIN_ACCESS_MARGIN 0.012      ;# half an M5 track each side of a pin column

# FINISH
set FILL_CELLS {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
