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
proc marker_count {name} {
    set category [[ord::get_db_block] findMarkerCategory $name]
    if {$category eq "NULL"} {
        return 0
    }
    return [$category getMarkerCount]
}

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
