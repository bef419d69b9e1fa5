set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
read_db $results/4_cts.odb
source flow/corners.tcl
source flow/modes.tcl
source flow/reports.tcl
source flow/$design/settings.tcl
set ::clock_tree_built 1
read_modes
set_wire_rc -clock -layer $CLOCK_LAYER
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
unset_dont_use $HOLD_CELLS

# MACRO PIN ACCESS
# A via dropped onto a register-file pin from the layer above leaves a
# landing patch that reaches the supply stripe beside the pin. The cut layer
# above is blocked over each pin column, so the router enters these pins
# along their own layer from outside the macro, and wires above still pass.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $PIN_ACCESS_MASTERS} {
        continue
    }
    set columns {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            dict lappend columns "[$layer getName] [$box xMin] [$box xMax]" [$box yMin] [$box yMax]
        }
    }
    dict for {column ys} $columns {
        lassign $column layer x1 x2
        set above [[$tech findLayer $layer] getUpperLayer]
        set margin [expr {round($PIN_ACCESS_MARGIN * $dbu)}]
        odb::dbObstruction_create $block $above [expr {$x1 - $margin}] [tcl::mathfunc::min {*}$ys] \
            [expr {$x2 + $margin}] [tcl::mathfunc::max {*}$ys]
    }
}

# GLOBAL ROUTE
# The router marks each gcell edge that keeps more wires than tracks, and
# the stage stops on any.
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_iterations $GLOBAL_ROUTE_ITERATIONS \
    -congestion_report_file $results/5_1_global_route.congestion.rpt
set overflow [marker_count "Global route"]
puts "Global route overflow: $overflow gcell edges"
if {$overflow > 0} {
    error "global routing overflows on $overflow gcell edges, see $results/5_1_global_route.congestion.rpt"
}
estimate_parasitics -global_routing
report_stage 5_1_global_route

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental

# TEST-MODE PIN SKEW
# In the test modes both clock pins of a hardened block carry one clock
# through different trees, and the block is signed off for a given skew
# between them. Each block's earlier pin gets delay cells in front of it
# until both arrive within the aim at every corner. A cell that would leave
# the skew no smaller is taken out again, and the flat timing check judges
# what remains.
if {[llength $ALIGNED_CLOCK_PINS]} {
    lassign $ALIGNED_CLOCK_PINS master first_pin second_pin mode
    set_mode $mode
    set scenes [lmap scene [get_scenes -modes $mode] {get_name $scene}]
    foreach cell [get_cells -filter "ref_name == $master"] {
        set first [get_pins -of_objects $cell -filter "name == $first_pin"]
        set second [get_pins -of_objects $cell -filter "name == $second_pin"]
        set skew [pin_skew $first $second $scenes]
        set tag [string trim [regsub -all {[^A-Za-z0-9]+} [get_name $cell] _] _]
        while {abs($skew) > $PIN_SKEW_AIM} {
            set early [expr {$skew > 0 ? $first : $second}]
            set iterm [[$block findInst [get_name $cell]] findITerm [get_name $early]]
            set old_net [$iterm getNet]
            insert_buffer -buffer_cell $CLOCK_DELAY_CELL -load_pins $early \
                -buffer_name ${tag}_skew -net_name ${tag}_skew
            estimate_parasitics -global_routing
            set last $skew
            set skew [pin_skew $first $second $scenes]
            puts [format "%s: %s %.1f ps after %s with a delay cell at %s" [get_full_name $cell] \
                $second_pin $skew $first_pin [get_name $early]]
            if {abs($skew) >= abs($last)} {
                set new_net [$iterm getNet]
                set delay_cell [[$new_net getFirstOutput] getInst]
                $iterm disconnect
                $iterm connect $old_net
                odb::dbInst_destroy $delay_cell
                odb::dbNet_destroy $new_net
                estimate_parasitics -global_routing
                set skew [pin_skew $first $second $scenes]
                break
            }
        }
        puts [format "%s: %s %.1f ps after %s" [get_full_name $cell] $second_pin $skew $first_pin]
    }
    set_mode func
}
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $HOLD_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect
puts "Global route overflow after repair: [marker_count "Global route"] gcell edges"

estimate_parasitics -global_routing
report_stage 5_1_repaired

write_db $results/5_1_global_route.odb

# DETAILED ROUTE
detailed_route -top_routing_layer $MAX_ROUTING_LAYER -output_drc $results/5_2_route.drc.rpt -verbose 1

# The router's own check runs again on the finished wires, and a marker
# stops the flow.
drt::check_drc -output_file $results/5_2_route.check.rpt
set violations [marker_count DRC]
puts "Router DRC markers: $violations"

# A layout with markers is kept under another name for a look, and the
# stage fails.
if {$violations > 0} {
    write_db $results/5_2_route_markers.odb
    write_def $results/5_2_route_markers.def
    error "detailed routing left $violations DRC markers, see $results/5_2_route.check.rpt"
}

write_db $results/5_2_route.odb
write_def $results/5_2_route.def
