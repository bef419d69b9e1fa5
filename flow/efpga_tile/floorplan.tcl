source flow/lef.tcl
source flow/libraries.tcl
source flow/efpga_tile/settings.tcl

set results $::env(RESULTS_DIR)
read_verilog $results/1_synth.v
link_design efpga_tile

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The core is square, sized from the synthesized cell area and the growth
# that scan and layout add, and rounded up to the row and track grid.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set side [expr {sqrt($AREA_GROWTH * $cell_area / $CORE_UTILIZATION)}]
set side [expr {ceil($side / $OUTLINE_GRID) * $OUTLINE_GRID}]
set die_side [expr {$side + 2 * $CORE_MARGIN}]
puts [format "Synthesized cell area %.1f um2, core side %.2f um, die side %.2f um" $cell_area $side $die_side]

initialize_floorplan \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $side}] [expr {$CORE_MARGIN + $side}]] \
    -site $PLACE_SITE
source $platform/openRoad/make_tracks.tcl

# PINS
proc place_row {ports layer edge start end} {
    global die_side
    set count [llength $ports]
    set step [expr {($end - $start) / $count}]
    set position [expr {$start + $step / 2}]
    foreach port $ports {
        switch $edge {
            south { set location [list $position 0] }
            west  { set location [list 0 $position] }
            east  { set location [list $die_side $position] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Link bits are paired by index and every tile has the same order, so the
# spine reads bit j of every tile at the same offset. Clocks and controls
# sit in the middle of the edge.
set west_links {}
set east_links {}
for {set bit 0} {$bit < 64} {incr bit} {
    set pair [list "down_link\[$bit\]" "up_link\[$bit\]"]
    if {$bit < 32} {
        lappend west_links {*}$pair
    } else {
        lappend east_links {*}$pair
    }
}
set controls {fabric_rst_n cfg_shift cfg_capture fabric_clk cfg_clk scan_en test_mode}
set south_ports [concat $west_links $controls $east_links]
place_row $south_ports $SOUTH_PIN_LAYER south $PIN_CORNER_SPACE [expr {$die_side - $PIN_CORNER_SPACE}]

# Inputs on the west and outputs on the east share their heights, so
# neighbours meet straight across the channel. The ring lanes take the
# middle of the edge.
set side_order {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend side_order scan $chain
}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend side_order ring $lane
}
for {set chain 8} {$chain < 16} {incr chain} {
    lappend side_order scan $chain
}
set west_ports {}
set east_ports {}
foreach {kind index} $side_order {
    lappend west_ports "${kind}_in\[$index\]"
    lappend east_ports "${kind}_out\[$index\]"
}
place_row $west_ports $SIDE_PIN_LAYER west $PIN_CORNER_SPACE [expr {$die_side - $PIN_CORNER_SPACE}]
place_row $east_ports $SIDE_PIN_LAYER east $PIN_CORNER_SPACE [expr {$die_side - $PIN_CORNER_SPACE}]

# TAPS
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL -endcap_master $TAP_CELL

# LINK REGISTER BAND
# The up-link and down-link registers stay near their pins on the south
# edge, since the budgets leave them 411 ps; the band takes whole rows.
set link_registers {}
set link_area 0.0
foreach cell [get_cells {up_link_q* down_link_q*}] {
    set inst [sta::sta_to_db_inst $cell]
    lappend link_registers $inst
    set master [$inst getMaster]
    set link_area [expr {$link_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set band_rows [expr {int(ceil($link_area / $LINK_BAND_DENSITY / $side / $row_height))}]
set band_height [expr {$band_rows * $row_height}]
puts [format "Link band: %d registers, %d rows (%.2f um)" [llength $link_registers] $band_rows $band_height]

set band [odb::dbRegion_create $block link_band]
$band setRegionType INCLUSIVE
odb::dbBox_create $band \
    [expr {round($CORE_MARGIN * $dbu)}] [expr {round($CORE_MARGIN * $dbu)}] \
    [expr {round(($CORE_MARGIN + $side) * $dbu)}] [expr {round(($CORE_MARGIN + $band_height) * $dbu)}]
foreach inst $link_registers {
    $band addInst $inst
}

write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
