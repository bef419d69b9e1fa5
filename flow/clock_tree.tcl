set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
read_db $results/3_2_detail_place.odb
source flow/corners.tcl
source flow/modes.tcl
source flow/reports.tcl
source flow/$design/settings.tcl
source tools/layout_options.tcl
read_sdc constraints/$design/flow.sdc
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]

# CLOCK WIRES
# The platform prices clock wires at about 51 ohm/um, but the trees route
# on M5 at 19.
set_wire_rc -clock -layer $CLOCK_LAYER

# CLOCK NETWORK
proc cell_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return block
    }
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq ""} {
        return block
    }
    if {[get_property $cell is_clock_gate]} {
        return gate
    }
    if {[$master isSequential]} {
        return register
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        return buffer
    }
    return logic
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# The nets that a clock reaches through buffers, clock gates and clock
# logic, each with the way it is reached: from the port, behind a clock
# gate, at the output of clock logic, or behind a gate after such logic.
proc clock_nets {net kind} {
    set found [list $kind $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        switch [cell_kind $inst] {
            buffer {
                foreach output [output_nets $inst] {
                    lappend found {*}[clock_nets $output $kind]
                }
            }
            gate {
                set next [expr {$kind in {port gated} ? "gated" : "logic_gated"}]
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    foreach output [output_nets $inst] {
                        lappend found {*}[clock_nets $output $next]
                    }
                }
            }
            logic {
                set next [expr {$kind in {port gated} ? "logic" : "inner_logic"}]
                foreach output [output_nets $inst] {
                    lappend found {*}[clock_nets $output $next]
                }
            }
        }
    }
    return $found
}

# The tree builder stops at clock logic other than buffers and clock gates,
# such as the top's clock mux. A port that feeds clock logic alone keeps its
# bare net through the trees and gets one buffer after them.
set clock_ports {}
set logic_roots {}
set logic_gated {}
set logic_feeds {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port_net [$block findNet [get_name $source]]
        lappend clock_ports [$port_net getName]
        set loads [lmap iterm [$port_net getITerms] {cell_kind [$iterm getInst]}]
        if {[llength $loads] && [lsort -unique $loads] eq "logic"} {
            lappend logic_feeds [$port_net getName]
        }
        foreach {kind net} [clock_nets $port_net port] {
            switch $kind {
                logic { lappend logic_roots [$net getName] }
                logic_gated { lappend logic_gated [$net getName] }
                inner_logic { error "[$net getName] lies behind two cells of clock logic" }
            }
        }
    }
}
set logic_gated [lsort -unique $logic_gated]
set logic_roots [lsort -unique $logic_roots]

# DETACHED CLOCK PINS
# The tree builder would put macro clock pins on a tree of their own, which
# reaches them well before the registers, so they are taken off before the
# tree and hung on its nearest leaf after.
set macro_pins {}
foreach {master_name pin_names} $DETACHED_CLOCK_PINS {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        foreach pin_name $pin_names {
            set iterm [$inst findITerm $pin_name]
            lappend macro_pins $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
}

# Clock logic takes a second clock straight from its port, so that in test
# mode the tree behind it starts where the second clock's own tree starts.
set logic_inputs {}
foreach net_name $logic_roots {
    set inst [[[$block findNet $net_name] getFirstOutput] getInst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getName] in $clock_ports
                && [$net getName] ni $logic_feeds} {
            lappend logic_inputs $iterm $net
            $iterm disconnect
        }
    }
}

# CLOCK TREES
proc build_trees {args} {
    global CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_CLUSTER_SIZE CLOCK_CLUSTER_DIAMETER CLOCK_NDR CLOCK_TREE_OPTIONS
    clock_tree_synthesis -root_buf $CLOCK_ROOT_BUFFER -buf_list $CLOCK_BUFFERS \
        -sink_clustering_size $CLOCK_CLUSTER_SIZE -sink_clustering_max_diameter $CLOCK_CLUSTER_DIAMETER \
        -apply_ndr $CLOCK_NDR {*}$CLOCK_TREE_OPTIONS {*}$args
}

if {[llength $logic_feeds]} {
    set_cts_config -skip_nets [get_nets $logic_feeds]
}
build_trees

# Behind clock logic the gated nets get their trees first, and then the
# logic's output, where the gated trees count as the insertion delay of
# their gates.
if {[llength $logic_roots]} {
    puts "Trees behind clock logic: $logic_gated, then $logic_roots"
    if {[llength $logic_gated]} {
        build_trees -clk_nets [get_nets $logic_gated]
    }
    build_trees -clk_nets [get_nets $logic_roots]
}

# Each detached macro pin joins the leaf net of its old tree whose driver
# stands nearest to it. A macro clock pin loads a leaf like 60 flops, so a
# leaf takes one at most while another is free: with both of a register
# file's pins on one leaf its flops' clock slew passed 60 ps at TT.
proc tree_leaves {net} {
    set leaves {}
    set driven 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[cell_kind $inst] eq "buffer"} {
            foreach output [output_nets $inst] {
                lappend leaves {*}[tree_leaves $output]
            }
        } else {
            set driven 1
        }
    }
    if {$driven} {
        lappend leaves $net
    }
    return $leaves
}

set hung [dict create]
foreach {iterm net} $macro_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf [tree_leaves $net] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set taken [dict exists $hung [$leaf getName]]
        if {$best eq "" || $taken < $best_taken || ($taken == $best_taken && $distance < $best_distance)} {
            set best $leaf
            set best_distance $distance
            set best_taken $taken
        }
    }
    dict set hung [$best getName] 1
    $iterm connect $best
    puts [format "%s/%s hung on %s, %.1f um from its driver" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# TREE BALANCE
# Where one test clock drives two trees, the earlier tree is delayed at its
# root until both reach their registers together, so that the paths between
# them, and the tile clock pins at the top, see only the skew at the pins.
set ::clock_tree_built 1
if {[llength $BALANCED_CLOCKS]} {
    lassign $BALANCED_CLOCKS first second
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival $second slow] - [mean_clock_arrival $first slow]}]
    set early [expr {$gap > 0 ? $first : $second}]
    set root [get_nets -of_objects [get_ports $early]]
    if {[get_name $root] in $logic_feeds} {
        error "$early feeds clock logic alone, so its tree cannot be delayed at the port"
    }
    while {abs($gap) > $BALANCE_TOLERANCE} {
        insert_buffer -net $root -buffer_cell $CLOCK_DELAY_CELL -buffer_name ${early}_delay -net_name ${early}_delay
        estimate_parasitics -placement
        set last $gap
        set gap [expr {[mean_clock_arrival $second slow] - [mean_clock_arrival $first slow]}]
        puts [format "Tree balance: %s delayed, %s arrives %.1f ps after %s" $early $second $gap $first]
        if {abs($gap) >= abs($last)} {
            error "the delay at the root of $early does not close the gap between the trees"
        }
    }
}

foreach {iterm net} $logic_inputs {
    $iterm connect $net
}

# PORT BUFFERS
# A clock port must meet a buffer before any logic. One buffer stands
# between such a port and its clock logic; the constraints find the mux
# behind it.
foreach net_name $logic_feeds {
    insert_buffer -net [get_nets $net_name] -buffer_cell $CLOCK_PORT_BUFFER \
        -buffer_name ${net_name}_port_buffer -net_name ${net_name}_port_buffered
    puts "$net_name meets ${net_name}_port_buffer before its clock logic"
}

# PORT BUDGETS
# Port delays count from the mean clock arrival once the tree stands, so
# every mode is read again.
read_modes
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup

# Paths between a tile's two trees carry the test-mode skew budget in their
# hold uncertainty, so the delay cells, which give about twice the delay of
# a buffer for their area, are freed.
unset_dont_use $HOLD_CELLS
repair_timing -hold -hold_margin $HOLD_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_stage 4_cts

write_db $results/4_cts.odb
write_def $results/4_cts.def
