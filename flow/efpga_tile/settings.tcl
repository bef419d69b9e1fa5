# FLOORPLAN
set CORE_UTILIZATION 0.52
set AREA_GROWTH 1.18            ;# scan flops, trees, hold repair: 1.19 measured, the grid rounds up
set OUTLINE_GRID 2.16           ;# 8 rows, 40 sites, and whole pitches of M2 to M5
set CORE_MARGIN 2.16
set PLACE_SITE asap7sc7p5t
set SOUTH_PIN_LAYER M5
set SIDE_PIN_LAYER M4
set PIN_CORNER_SPACE 4.32
set TAP_CELL TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25
set LINK_BAND_DENSITY 0.35      ;# link registers and their reset gates, with room for buffers

# POWER GRID
set RAIL_WIDTH 0.018
set M5_STRAP_WIDTH 0.12
set M5_STRAP_SPACING 0.072
set M5_STRAP_PITCH 5.4
set M6_STRAP_WIDTH 0.288
set M6_STRAP_SPACING 0.096
set M6_STRAP_PITCH 5.4

# PLACEMENT
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6
set PLACE_DENSITY 0.62
set ROUTING_LAYER_ADJUSTMENT 0.25

# CLOCK TREE
set CLOCK_LAYER M5
set CLOCK_ROOT_BUFFER BUFx16f_ASAP7_75t_L
set CLOCK_BUFFERS {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CLOCK_CLUSTER_SIZE 24
set CLOCK_CLUSTER_DIAMETER 20
set CLOCK_MAX_SKEW 20
set CLOCK_NDR half
set BALANCED_CLOCKS {fabric_clk cfg_clk}   ;# both carry cfg_clk in shift and capture
set BALANCE_TOLERANCE 15          ;# over half the delay of one delay buffer
set CLOCK_DELAY_CELL BUFx4_ASAP7_75t_L
set CLOCK_PORT_BUFFER BUFx4_ASAP7_75t_L  ;# between a clock port and clock logic
set DETACHED_CLOCK_PINS {}
set HOLD_MARGIN 5                ;# flat timing at the top moves hold by a few ps
set HOLD_CELLS {HB*xp67_ASAP7_75t_*}
set HOLD_BUFFER_PERCENT 40

# ROUTING
set ROUTING_LAYER_ADJUSTMENTS {}
set GLOBAL_ROUTE_ITERATIONS 50
set PIN_ACCESS_MASTERS {}
set ALIGNED_CLOCK_PINS {}
set PIN_ACCESS_MARGIN 0.012      ;# half an M5 track each side of a pin column

# FINISH
set FILL_CELLS {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
