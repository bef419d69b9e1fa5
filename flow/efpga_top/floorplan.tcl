source flow/lef.tcl
source flow/libraries.tcl
source flow/efpga_top/settings.tcl

set results $::env(RESULTS_DIR)
read_verilog $results/1_synth.v
link_design efpga_top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO SIZES
set tile_master [$db findMaster efpga_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set sram_master [$db findMaster fakeregfile_128x64]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# SPINE HEIGHT
# Every horizontal top net runs in the spine on M2, M4 or M6, since the
# tiles block M1 to M6 and M7 runs upright. By the candidate lists of the
# spine, the worst vertical cut lies at the register-file pair of column 0:
# 384 up-links, 128 SoC inputs, 128 read-data nets of column 1 bound for
# the SoC outputs, 89 BIST data and control nets and about 20 controls,
# some 750 nets passing and about 130 ending there, so 880 in all. Each um
# of spine carries 27.8 M2, 20.8 M4 and 15.6 M6 tracks, but across the
# 33.6 um of a register file only M6 is free. With a quarter of every layer
# lost to the router's derating and the power grid, and the cut held to 70%
# of what is left, the spine needs 33.6 + (880 / 0.7 / 0.75 - 33.6 x 15.6)
# / 64.2 = 51.5 um. We take 62.64 um (29 grid steps) for the clock and
# scan-enable trees, the buffers of repair and the M6 power straps, since
# at 60.48 um global routing left two pairs one M6 track short.

# OUTLINE
set column_pitch [expr {$tile_width + $TILE_CHANNEL}]
set core_width [expr {4 * $tile_width + 3 * $TILE_CHANNEL}]
set core_height [expr {2 * $tile_height + $SPINE_HEIGHT}]
set die_width [expr {$core_width + 2 * $CORE_MARGIN}]
set die_height [expr {$core_height + 2 * $CORE_MARGIN}]
set spine_bottom [expr {$CORE_MARGIN + $tile_height}]
set spine_top [expr {$spine_bottom + $SPINE_HEIGHT}]
puts [format "Die %.2f x %.2f um, spine %.2f to %.2f um" $die_width $die_height $spine_bottom $spine_top]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $core_height}]] \
    -site $PLACE_SITE
source $platform/openRoad/make_tracks.tcl

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# TILES
# Row 0 stands above the spine and row 1 below it, mirrored, so that every
# tile has its pin edge on the spine.
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile_master} {
        continue
    }
    regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> tile
    set row [expr {$tile / 4}]
    set column [expr {$tile % 4}]
    set x [expr {$CORE_MARGIN + $column * $column_pitch}]
    if {$row == 0} {
        place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $CORE_MARGIN] -orientation MX
    }
    $inst setPlacementStatus FIRM
}

# REGISTER FILES
# Block RAMs 2x and 2x + 1 stand upright as a pair under tile column x,
# back to back, so that each faces its pins outward to its own logic.
set sram_y [expr {$spine_bottom + round(($SPINE_HEIGHT - $sram_height) / 2 / $row_height) * $row_height}]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} {
        continue
    }
    regexp {g_bram\\?\[(\d+)\\?\]} [$inst getName] -> bram
    set column [expr {$bram / 2}]
    set center [expr {$CORE_MARGIN + $column * $column_pitch + $tile_width / 2}]
    if {$bram % 2 == 0} {
        set x [expr {floor(($center - $SRAM_GAP / 2 - $sram_width) / $site_width) * $site_width}]
        place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0
    } else {
        set x [expr {ceil(($center + $SRAM_GAP / 2) / $site_width) * $site_width}]
        place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation MY
    }
    $inst setPlacementStatus FIRM
}

# PINS
# All ports are on the west edge, centred on the spine. Each row's SoC bits
# and scan chains sit on its side of the centre, with the clocks, resets,
# ring and JTAG pins between.
proc port_pairs {first_name second_name first last} {
    set ports {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend ports "$first_name\[$bit\]" "$second_name\[$bit\]"
    }
    return $ports
}

set north_ports [concat [port_pairs scan_in scan_out 0 15] [port_pairs soc_in soc_out 0 63]]
set middle_ports {soc_out_advance}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend middle_ports "ring_in\[$bit\]" "ring_out\[$bit\]"
}
lappend middle_ports ring_in_valid ring_out_valid cfg_rst_n cfg_clk fabric_clk fabric_rst_n \
    scan_en tck trst_n tms tdi tdo
set south_ports [concat [port_pairs soc_in soc_out 64 127] [port_pairs scan_in scan_out 16 31]]
set west_ports [concat [lreverse $south_ports] [lreverse $middle_ports] [lreverse $north_ports]]

set pin_span [expr {[llength $west_ports] * $PIN_PITCH}]
set position [expr {($spine_bottom + $spine_top - $pin_span + $PIN_PITCH) / 2}]
foreach port $west_ports {
    place_pin -pin_name $port -layer $PIN_LAYER -location [list 0 $position] -force_to_die_boundary
    set position [expr {$position + $PIN_PITCH}]
}

# REGISTER BANDS
# Each tile's down-link registers stand in a band along its pin edge, and
# the SoC port registers in a strip at the west end beside the pins. The
# bands take whole rows or sites for the registers' area at a low density,
# and their muxes are free.
proc cell_area {cells} {
    global dbu
    set area 0.0
    foreach cell $cells {
        set master [[sta::sta_to_db_inst $cell] getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    return $area
}

proc make_band {name box cells} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    foreach cell $cells {
        $region addInst [sta::sta_to_db_inst $cell]
    }
    puts [format "Band %s: %d registers in (%.2f %.2f) (%.2f %.2f)" $name [llength $cells] {*}$box]
}

for {set tile 0} {$tile < 8} {incr tile} {
    set registers {}
    foreach cell [get_cells {u_spine.down_link_q*}] {
        regexp {down_link_q\[(\d+)\]} [get_name $cell] -> bit
        if {$bit / 64 == $tile} {
            lappend registers $cell
        }
    }
    set rows [expr {int(ceil([cell_area $registers] / $REGISTER_BAND_DENSITY / $tile_width / $row_height))}]
    set height [expr {$rows * $row_height}]
    set x [expr {$CORE_MARGIN + ($tile % 4) * $column_pitch}]
    if {$tile < 4} {
        set top [expr {$spine_top - $ROW_HALO_Y}]
        set box [list $x [expr {$top - $height}] [expr {$x + $tile_width}] $top]
    } else {
        set bottom [expr {$spine_bottom + $ROW_HALO_Y}]
        set box [list $x $bottom [expr {$x + $tile_width}] [expr {$bottom + $height}]]
    }
    make_band down_links_$tile $box $registers
}

set soc_registers [get_cells {u_spine.soc_in_q* u_spine.soc_out_q*}]
set sites [expr {int(ceil([cell_area $soc_registers] / $REGISTER_BAND_DENSITY / $SPINE_HEIGHT / $site_width))}]
make_band soc_ports [list $CORE_MARGIN $spine_bottom [expr {$CORE_MARGIN + $sites * $site_width}] $spine_top] \
    $soc_registers

# TAPS
# Rows stop short of each macro by the halo across and by ROW_HALO_Y above
# and below. The grid ends its M5 straps at the last rail outside a register
# file's halo that a via can reach; with the halo alone, the row under each
# register file kept a rail 12 nm from it, which met no M5 strap over the
# width of the pair and dropped the most of the spine at the peak workload.
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL -endcap_master $TAP_CELL \
    -halo_width_x $MACRO_HALO -halo_width_y $ROW_HALO_Y

write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
