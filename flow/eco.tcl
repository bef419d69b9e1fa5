set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
read_db $results/5_2_route.odb
source flow/corners.tcl
source flow/modes.tcl
source flow/reports.tcl
source flow/$design/settings.tcl
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
unset_dont_use $HOLD_CELLS
set block [ord::get_db_block]

proc worst_scene_slacks {} {
    set setup 1e9
    set hold 1e9
    foreach scene [get_scenes] {
        set setup [expr {min($setup, [worst_slack -max -scene [get_name $scene]])}]
        set hold [expr {min($hold, [worst_slack -min -scene [get_name $scene]])}]
    }
    return [list $setup $hold]
}

# ROUTED TIMING
# The routed wires are extracted as at the final stage, so the ECO sees the
# slack that sign-off will. The timer takes the extraction only through a
# parasitics file.
proc extract_routed {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

extract_routed $results/5_3_eco_routed.spef
lassign [worst_scene_slacks] setup hold
puts [format "Routed: worst setup %.1f ps, worst hold %.1f ps" $setup $hold]

# TEST-MODE PIN SKEW
# The route stage aligns each block's two clock pins on estimated wires,
# which put them up to 30 ps off. Each pin still outside the aim on the
# extracted wires gets as many delay cells as the skew holds steps.
set skewed {}
if {[llength $ALIGNED_CLOCK_PINS]} {
    lassign $ALIGNED_CLOCK_PINS master first_pin second_pin mode
    set_mode $mode
    set scenes [lmap scene [get_scenes -modes $mode] {get_name $scene}]
    foreach cell [get_cells -filter "ref_name == $master"] {
        set first [get_pins -of_objects $cell -filter "name == $first_pin"]
        set second [get_pins -of_objects $cell -filter "name == $second_pin"]
        set skew [pin_skew $first $second $scenes]
        set count [expr {int(round(abs($skew) / $CLOCK_DELAY_STEP))}]
        puts [format "Routed: %s %s %.1f ps after %s" [get_full_name $cell] $second_pin $skew $first_pin]
        if {abs($skew) > $PIN_SKEW_AIM && $count > 0} {
            lappend skewed [get_name $cell] [expr {$skew > 0 ? $first : $second}] $count
        }
    }
    set_mode func
}

if {$setup >= 0 && $hold >= 0 && ![llength $skewed]} {
    puts "ECO: no setup or hold miss, the routed layout passes unchanged"
    report_stage 5_3_eco
    write_db $results/5_3_eco.odb
    write_def $results/5_3_eco.def
    exit
}

# CHANGES
# Every placed cell is locked, so that only the cells that the repair adds
# or resizes move, and the wires of each net whose pins change are removed
# for the router.
set masters {}
set pins {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
foreach net [$block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

global_route -start_incremental
foreach {name pin count} $skewed {
    set tag [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
    for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $CLOCK_DELAY_CELL -load_pins $pin \
            -buffer_name ${tag}_eco_skew -net_name ${tag}_eco_skew
    }
    puts "ECO: $count delay cells ahead of [get_full_name $pin]"
}
repair_timing -setup
repair_timing -hold -hold_margin $HOLD_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT

# HOLD LEFT BY THE REPAIR
# The repair can leave endpoints short of hold where it finds no room for
# its cells. Each endpoint whose hold slack at any
# scene lies under a quarter of the repair's margin gets one hold cell, the
# slowest of HOLD_CELLS, ahead of that pin alone, where the pin's setup
# slack (over 200 ps) can spare the cell's delay many times over. The
# quarter leaves the routed wires of the cells a few ps in hand.
set hold_cell [lindex [lsort [lmap cell [get_lib_cells $HOLD_CELLS] {get_name $cell}]] end]
set hold_floor [expr {$HOLD_MARGIN / 4.0}]
set short {}
foreach scene [get_scenes] {
    foreach end [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 1000 \
        -endpoint_path_count 1 -scene [get_name $scene]] {
        set pin [get_property $end endpoint]
        set name [get_full_name $pin]
        if {![dict exists $short $name] && [get_property $pin slack_max] > 200} {
            dict set short $name $pin
        }
    }
}
# A cell ahead of a register in a placement region joins that region, whose
# rows are closed to other cells.
dict for {name pin} $short {
    set tag [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name ${tag}_eco_hold \
        -net_name ${tag}_eco_hold
    set load [sta::sta_to_db_pin $pin]
    set region [[$load getInst] getRegion]
    if {$region ne "NULL"} {
        foreach iterm [[$load getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                $region addInst [$iterm getInst]
            }
        }
    }
}
puts "ECO: [dict size $short] $hold_cell cells ahead of endpoints that the repair left under $hold_floor ps of hold"
detailed_placement

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend moved $name
    }
}
set changed 0
foreach net [$block getNets] {
    set name [$net getName]
    set now [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    set touched [expr {![dict exists $pins $name] || [dict get $pins $name] ne $now}]
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] in $moved} {
            set touched 1
        }
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr changed
    }
}
puts "ECO: [llength $moved] cells added or resized, wires of $changed nets removed"
global_route -end_incremental
global_connect

# DETAILED ROUTE
detailed_route -top_routing_layer $MAX_ROUTING_LAYER -output_drc $results/5_3_eco.drc.rpt -verbose 1
drt::check_drc -output_file $results/5_3_eco.check.rpt
set violations [marker_count DRC]
puts "Router DRC markers after the ECO: $violations"
if {$violations > 0} {
    write_db $results/5_3_eco_markers.odb
    error "the ECO's routing left $violations DRC markers, see $results/5_3_eco.check.rpt"
}

extract_routed $results/5_3_eco.spef
lassign [worst_scene_slacks] setup hold
puts [format "After the ECO: worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
if {[llength $ALIGNED_CLOCK_PINS]} {
    set_mode $mode
    foreach cell [get_cells -filter "ref_name == $master"] {
        set first [get_pins -of_objects $cell -filter "name == $first_pin"]
        set second [get_pins -of_objects $cell -filter "name == $second_pin"]
        puts [format "After the ECO: %s %s %.1f ps after %s" [get_full_name $cell] $second_pin \
            [pin_skew $first $second $scenes] $first_pin]
    }
    set_mode func
}
report_stage 5_3_eco

write_db $results/5_3_eco.odb
write_def $results/5_3_eco.def
