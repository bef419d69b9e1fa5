if {![info exists ::scan_level] || $::scan_level ni {efpga_tile efpga_top}} {
    error "scan stitch: set ::scan_level to efpga_tile or efpga_top first"
}

# The tile has no asynchronous inputs, so its settings name none.
if {![info exists ::ASYNC_INPUTS]} {
    set ::ASYNC_INPUTS {}
}

set db [ord::get_db]
set block [ord::get_db_block]

# CELL CLASSES
proc scan_cell_class {master} {
    global scan_class_cache
    set name [$master getName]
    if {[info exists scan_class_cache($name)]} {
        return $scan_class_cache($name)
    }
    set class logic
    if {[$master isBlock]} {
        set class block
    } elseif {[$master isSequential]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell ne "" && [get_property $cell is_clock_gate]} {
            set class clock_gate
        } elseif {[$master findMTerm SI] ne "NULL"} {
            set class scan_flop
        } else {
            set class sequential
        }
    } else {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            set class buffer
        }
    }
    set scan_class_cache($name) $class
    return $class
}

proc scan_pin_of_type {inst type} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq $type && [$iterm getIoType] eq "INPUT"} {
            return $iterm
        }
    }
    return NULL
}

# CLOCK TREES
# A net's clock is the set of input ports reached backwards through buffers,
# inverters, clock gates and muxes, with the clock gates passed on the way.
proc scan_trace_clock {net} {
    global scan_clock_cache
    set key [$net getName]
    if {[info exists scan_clock_cache($key)]} {
        return $scan_clock_cache($key)
    }
    set scan_clock_cache($key) {{} {}}
    set ports {}
    set gates {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend ports [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set inputs {}
        switch [scan_cell_class [$inst getMaster]] {
            clock_gate {
                lappend gates $inst
                lappend inputs [scan_pin_of_type $inst CLOCK]
            }
            buffer -
            logic {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend inputs $input
                    }
                }
            }
        }
        foreach input $inputs {
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                continue
            }
            lassign [scan_trace_clock [$input getNet]] upstream_ports upstream_gates
            lappend ports {*}$upstream_ports
            lappend gates {*}$upstream_gates
        }
    }
    set scan_clock_cache($key) [list [lsort -unique $ports] [lsort -unique $gates]]
    return $scan_clock_cache($key)
}

# The root clock gate of the top feeds the tiles' clock pins, so it is the
# gate whose output cone reaches a block.
proc scan_gate_feeds_block {gate} {
    global scan_root_cache
    if {[info exists scan_root_cache($gate)]} {
        return $scan_root_cache($gate)
    }
    set found 0
    set visited {}
    set pending {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    while {$pending ne "" && !$found} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $visited $net]} {
            continue
        }
        dict set visited $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            set inst [$iterm getInst]
            set class [scan_cell_class [$inst getMaster]]
            if {$class eq "block"} {
                set found 1
                break
            }
            if {$class in {buffer logic clock_gate}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    set scan_root_cache($gate) $found
    return $found
}

proc scan_clock_of {inst} {
    set clock_pin [scan_pin_of_type $inst CLOCK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        error "scan stitch: [$inst getName] has no clock"
    }
    lassign [scan_trace_clock [$clock_pin getNet]] ports gates
    if {$ports eq ""} {
        error "scan stitch: the clock of [$inst getName] reaches no input port"
    }
    set tree [join $ports +]
    foreach gate $gates {
        if {[scan_gate_feeds_block $gate]} {
            append tree " gated"
            break
        }
    }
    return [list $tree [join $ports +] [$clock_pin getNet]]
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes straight from a register of another clock domain, or
# from an asynchronous input pin, as a reset synchronizer's does.
proc scan_is_first_stage {inst domain} {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        return 0
    }
    set net [$data getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach pin [$net getBTerms] {
                if {[$pin getName] in $::ASYNC_INPUTS} {
                    return 1
                }
            }
            return 0
        }
        set source [$driver getInst]
        switch [scan_cell_class [$source getMaster]] {
            buffer {
                set input [$source getFirstInput]
                if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                    return 0
                }
                set net [$input getNet]
            }
            scan_flop -
            sequential {
                return [expr {[lindex [scan_clock_of $source] 1] ne $domain}]
            }
            default {
                return 0
            }
        }
    }
    return 0
}

# PLACEMENT ORDER
# A run is ordered as a serpentine: bands across one axis, swept along the
# other in alternate directions. Every band count, axis and direction is
# tried, and the shortest Manhattan length from entry to exit wins.
proc scan_distance {a b} {
    expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

proc scan_order_run {points entry exit} {
    set count [llength $points]
    if {$count <= 1} {
        return $points
    }
    set best_length -1
    set best_order {}
    foreach sweep_axis {1 2} {
        set band_axis [expr {3 - $sweep_axis}]
        set by_band [lsort -integer -index $band_axis $points]
        for {set bands 1} {$bands <= min(16, $count)} {incr bands} {
            set groups {}
            for {set band 0} {$band < $bands} {incr band} {
                set first [expr {$band * $count / $bands}]
                set last [expr {($band + 1) * $count / $bands - 1}]
                lappend groups [lsort -integer -index $sweep_axis [lrange $by_band $first $last]]
            }
            foreach band_order {increasing decreasing} {
                set ordered_groups [expr {$band_order eq "increasing" ? $groups : [lreverse $groups]}]
                foreach first_sweep {0 1} {
                    set order {}
                    set flip $first_sweep
                    foreach group $ordered_groups {
                        lappend order {*}[expr {$flip ? [lreverse $group] : $group}]
                        set flip [expr {!$flip}]
                    }
                    set length 0
                    set previous $entry
                    foreach point $order {
                        if {$previous ne ""} {
                            incr length [scan_distance $previous $point]
                        }
                        set previous $point
                    }
                    if {$exit ne ""} {
                        incr length [scan_distance $previous $exit]
                    }
                    if {$best_length < 0 || $length < $best_length} {
                        set best_length $length
                        set best_order $order
                    }
                }
            }
        }
    }
    return $best_order
}

# A run must not end on a synchronizer's first stage: the last flop that is
# not one moves to the end.
proc scan_fix_run_end {order first_stages} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [lindex [lindex $order $index] 0]]} {
            set point [lindex $order $index]
            return [concat [lreplace $order $index $index] [list $point]]
        }
    }
    return ""
}

proc scan_run_length {order entry exit} {
    set length 0
    set previous $entry
    foreach point $order {
        if {$previous ne ""} {
            incr length [scan_distance $previous $point]
        }
        set previous $point
    }
    if {$exit ne "" && $previous ne ""} {
        incr length [scan_distance $previous $exit]
    }
    return $length
}

proc scan_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_port_point {bterm} {
    set pins [$bterm getBPins]
    if {$pins eq ""} {
        error "scan stitch: port [$bterm getName] has no pin shape"
    }
    list [$bterm getName] {*}[scan_center [[lindex $pins 0] getBBox]]
}

# WIRING
# Loads of a net, looking through buffers: {inst ITERM} and {port BTERM}.
proc scan_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[scan_cell_class [$inst getMaster]] eq "buffer"} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$output getNet]]
                }
            }
        } else {
            lappend loads [list inst $iterm]
        }
    }
    return $loads
}

proc scan_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc scan_output_net {inst name} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [scan_net $name]
            }
            return [$iterm getNet]
        }
    }
    error "scan stitch: [$inst getName] has no output"
}

proc scan_copy_supplies {inst neighbour} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set source [$neighbour findITerm [[$iterm getMTerm] getName]]
        if {$source ne "NULL" && [$source getNet] ne "NULL"} {
            $iterm connect [$source getNet]
            $iterm setSpecial
        }
    }
}

proc scan_add_latch {name data_net clock_net neighbour} {
    global block latch_master
    set latch [odb::dbInst_create $block $latch_master $name]
    scan_copy_supplies $latch $neighbour
    [$latch findITerm D] connect $data_net
    [$latch findITerm CLK] connect $clock_net
    if {[$neighbour isPlaced]} {
        $latch setLocation {*}[$neighbour getLocation]
        $latch setPlacementStatus PLACED
    }
    return [scan_output_net $latch "${name}_q"]
}

proc scan_remove_dead {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$net getBTermCount] > 0} {
            return
        }
        foreach load [$net getITerms] {
            if {![$load isOutputSignal]} {
                return
            }
        }
    }
    if {[scan_cell_class [$inst getMaster]] ni {buffer logic}} {
        return
    }
    set upstream {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend upstream $net
        } else {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $upstream {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads > 0 || [$net getBTermCount] > 0} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
        } else {
            scan_remove_dead [$driver getInst]
        }
    }
}

# Chain elements are scan flops and {latch NAME CLOCK_NET NEIGHBOUR} entries.
# The exit port is moved onto the last element's output, and whatever drove
# it before is removed once nothing else reads it.
proc scan_wire_chain {chain entry_net elements exit_port} {
    set net $entry_net
    set latch_count 0
    foreach element $elements {
        if {[lindex $element 0] eq "latch"} {
            lassign $element - name clock_net neighbour
            set net [scan_add_latch $name $net $clock_net $neighbour]
            incr latch_count
            continue
        }
        set scan_input [$element findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [scan_output_net $element "scan_chain${chain}_[$element getName]"]
    }

    set old_net [$exit_port getNet]
    $exit_port disconnect
    $exit_port connect $net
    if {$old_net ne "NULL" && [$old_net getName] eq [$exit_port getName]} {
        $old_net rename "scan_chain${chain}_segment_in"
    }
    if {$old_net ne "NULL" && [$old_net getBTermCount] == 0} {
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            set driver [$old_net getFirstOutput]
            if {$driver eq "NULL"} {
                odb::dbNet_destroy $old_net
            } else {
                scan_remove_dead [$driver getInst]
            }
        }
    }
    return $latch_count
}

# SCAN FLOPS
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
if {$latch_master eq "NULL"} {
    error "scan stitch: no DLLx1_ASAP7_75t_R master"
}
set tie_net [$block findNet scan_tie]
if {$tie_net eq "NULL"} {
    error "scan stitch: no scan_tie net, so the swap has not run or the chains are stitched already"
}

set flops {}
set tree_of [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
    if {[scan_cell_class [$inst getMaster]] ne "scan_flop"} {
        continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
        error "scan stitch: $name is not placed, and the chains follow placement"
    }
    lassign [scan_clock_of $inst] tree domain clock_net
    lappend flops [list $name {*}[scan_center [$inst getBBox]]]
    dict set tree_of $name [list $tree $clock_net]
    if {[scan_is_first_stage $inst $domain]} {
        dict set first_stages $name 1
    }
}

set trees {}
dict for {name entry} $tree_of {
    dict lappend trees [lindex $entry 0] $name
}
puts "scan stitch $::scan_level: [llength $flops] scan flops, [dict size $first_stages] synchronizer first stages"
dict for {tree names} $trees {
    puts [format "  tree %-28s %6d flops" $tree [llength $names]]
}

set table {}

# TILE CHAINS
# Each chain runs through its share of the fabric tree from scan_in on the
# west edge, then through its share of the ring tree to scan_out on the east
# edge. Both shares are bands of the tree's flops by height, so the chain stays
# in one strip of the tile. Ending on the ring tree lets the top clock its
# segment's first latch from the tile's cfg_clk pin.
if {$::scan_level eq "efpga_tile"} {
    set chain_count 16
    set fabric_tree [dict keys $trees *fabric_clk*]
    set ring_tree [dict keys $trees cfg_clk]
    if {[llength $fabric_tree] != 1 || [llength $ring_tree] != 1 || [dict size $trees] != 2} {
        error "scan stitch: the tile needs one fabric_clk and one cfg_clk tree, found [dict keys $trees]"
    }

    set by_tree [dict create]
    foreach point $flops {
        dict lappend by_tree [lindex [dict get $tree_of [lindex $point 0]] 0] $point
    }
    set fabric_points [lsort -integer -index 2 [dict get $by_tree $fabric_tree]]
    set ring_points [lsort -integer -index 2 [dict get $by_tree $ring_tree]]
    set fabric_count [llength $fabric_points]
    set total [llength $flops]
    if {$fabric_count < $chain_count || [llength $ring_points] < $chain_count} {
        error "scan stitch: too few flops on a tree for $chain_count chains"
    }

    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set input_port [$block findBTerm "scan_in\[$chain\]"]
        set output_port [$block findBTerm "scan_out\[$chain\]"]
        if {$input_port eq "NULL" || $output_port eq "NULL"} {
            error "scan stitch: no scan_in or scan_out port for chain $chain"
        }
        lappend chains [list $chain [lindex [scan_port_point $input_port] 2] $input_port $output_port]
    }
    set chains [lsort -integer -index 1 $chains]

    set fabric_start 0
    set ring_start 0
    set band 0
    foreach chain_entry $chains {
        lassign $chain_entry chain - input_port output_port
        set length [expr {($band + 1) * $total / $chain_count - $band * $total / $chain_count}]
        set fabric_length [expr {($band + 1) * $fabric_count / $chain_count - $band * $fabric_count / $chain_count}]
        set ring_length [expr {$length - $fabric_length}]
        set fabric_run [lrange $fabric_points $fabric_start [expr {$fabric_start + $fabric_length - 1}]]
        set ring_run [lrange $ring_points $ring_start [expr {$ring_start + $ring_length - 1}]]
        incr fabric_start $fabric_length
        incr ring_start $ring_length
        incr band

        set entry [scan_port_point $input_port]
        set exit [scan_port_point $output_port]
        set fabric_order [scan_order_run $fabric_run $entry ""]
        set fabric_order [scan_fix_run_end $fabric_order $first_stages]
        set ring_order [scan_order_run $ring_run [lindex $fabric_order end] $exit]
        set ring_order [scan_fix_run_end $ring_order $first_stages]
        if {$fabric_order eq "" || $ring_order eq ""} {
            error "scan stitch: chain $chain has only synchronizer first stages in a run"
        }
        set wire [expr {[scan_run_length $fabric_order $entry [lindex $ring_order 0]] + [scan_run_length $ring_order "" $exit]}]

        set elements {}
        foreach point $fabric_order {
            lappend elements [$block findInst [lindex $point 0]]
        }
        set last [lindex $elements end]
        lappend elements [list latch "scan_lockup_${chain}_tree" [lindex [dict get $tree_of [$last getName]] 1] $last]
        foreach point $ring_order {
            lappend elements [$block findInst [lindex $point 0]]
        }
        set last [lindex $elements end]
        lappend elements [list latch "scan_lockup_${chain}_end" [lindex [dict get $tree_of [$last getName]] 1] $last]

        set entry_net [$input_port getNet]
        if {$entry_net eq "NULL"} {
            set entry_net [scan_net "scan_chain${chain}_in"]
            $input_port connect $entry_net
        }
        set latches [scan_wire_chain $chain $entry_net $elements $output_port]
        lappend table [list $chain [expr {$fabric_length + $ring_length}] 1 $latches "$fabric_length+$ring_length" $wire]
    }
}

# TOP CHAINS
# Chain j arrives from the last tile of its row on that tile's scan_out pin,
# which the RTL ties to the port scan_out[j]. The stitch cuts the port off and
# puts a segment of spine flops between. The spine's flops are split into
# zones by x, one per chain, so every segment crosses the spine once; inside
# its zone a segment takes one run per clock tree.
if {$::scan_level eq "efpga_top"} {
    set chain_count 32
    set tile_count 4
    set total [llength $flops]
    if {$total < $chain_count} {
        error "scan stitch: too few spine flops for $chain_count chains"
    }

    set segments {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set input_port [$block findBTerm "scan_in\[$chain\]"]
        set output_port [$block findBTerm "scan_out\[$chain\]"]
        if {$input_port eq "NULL" || $output_port eq "NULL"} {
            error "scan stitch: no scan_in or scan_out port for chain $chain"
        }
        set tile_chain [expr {$chain % 16}]
        set net [$input_port getNet]
        set tiles {}
        while {$net ne "NULL"} {
            set tile_input ""
            foreach load [scan_loads $net] {
                if {[lindex $load 0] eq "inst" && [[[lindex $load 1] getInst] isBlock]
                        && [[[lindex $load 1] getMTerm] getName] eq "scan_in\[$tile_chain\]"} {
                    set tile_input [lindex $load 1]
                }
            }
            if {$tile_input eq ""} {
                break
            }
            set tile [$tile_input getInst]
            lappend tiles $tile
            set net [[$tile findITerm "scan_out\[$tile_chain\]"] getNet]
        }
        if {[llength $tiles] != $tile_count || [list port $output_port] ni [scan_loads $net]} {
            error "scan stitch: scan_in\[$chain\] does not pass $tile_count tiles to scan_out\[$chain\]"
        }
        lappend segments [list $chain [lindex $tiles end] $net $output_port]
    }

    set by_x [lsort -integer -index 1 $flops]
    set zones {}
    for {set zone 0} {$zone < $chain_count} {incr zone} {
        set first [expr {$zone * $total / $chain_count}]
        set last [expr {($zone + 1) * $total / $chain_count - 1}]
        lappend zones [lrange $by_x $first $last]
    }

    # A tree that has only synchronizer first stages in a zone would end its
    # run on one, so those flops join the next zone (the previous one for the
    # last zone), where the tree has other flops.
    for {set zone 0} {$zone < $chain_count} {incr zone} {
        set target [expr {$zone < $chain_count - 1 ? $zone + 1 : $zone - 1}]
        set only_first [dict create]
        foreach point [lindex $zones $zone] {
            set tree [lindex [dict get $tree_of [lindex $point 0]] 0]
            if {![dict exists $only_first $tree]} {
                dict set only_first $tree 1
            }
            if {![dict exists $first_stages [lindex $point 0]]} {
                dict set only_first $tree 0
            }
        }
        set kept {}
        set moved {}
        foreach point [lindex $zones $zone] {
            if {[dict get $only_first [lindex [dict get $tree_of [lindex $point 0]] 0]]} {
                lappend moved $point
            } else {
                lappend kept $point
            }
        }
        if {$moved ne ""} {
            puts "scan stitch: [llength $moved] synchronizer first stages move from zone $zone to zone $target"
            lset zones $zone $kept
            lset zones $target [concat [lindex $zones $target] $moved]
        }
    }

    set zone 0
    foreach segment $segments {
        lassign $segment chain tile tile_net output_port
        set zone_points [lindex $zones $zone]
        incr zone

        set zone_trees [dict create]
        foreach point $zone_points {
            dict lappend zone_trees [lindex [dict get $tree_of [lindex $point 0]] 0] $point
        }
        set tile_pin [$tile findITerm "scan_out\[[expr {$chain % 16}]\]"]
        set entry [list tile {*}[lrange [$tile_pin getAvgXY] 1 2]]
        set exit [scan_port_point $output_port]

        # Try every order of the zone's trees; the shortest valid one wins.
        set best_length -1
        set best_runs {}
        set orders {{}}
        foreach tree [dict keys $zone_trees] {
            set grown {}
            foreach order $orders {
                for {set position 0} {$position <= [llength $order]} {incr position} {
                    lappend grown [linsert $order $position $tree]
                }
            }
            set orders $grown
        }
        foreach order $orders {
            set runs {}
            set previous $entry
            set length 0
            set valid 1
            foreach tree $order {
                set is_last [expr {$tree eq [lindex $order end]}]
                set run [scan_order_run [dict get $zone_trees $tree] $previous [expr {$is_last ? $exit : ""}]]
                set run [scan_fix_run_end $run $first_stages]
                if {$run eq ""} {
                    set valid 0
                    break
                }
                incr length [scan_run_length $run $previous ""]
                set previous [lindex $run end]
                lappend runs $run
            }
            if {!$valid} {
                continue
            }
            incr length [scan_distance $previous $exit]
            if {$best_length < 0 || $length < $best_length} {
                set best_length $length
                set best_runs $runs
            }
        }
        if {$best_runs eq ""} {
            error "scan stitch: every run order of chain $chain ends on a synchronizer first stage"
        }

        set tile_clock [[$tile findITerm cfg_clk] getNet]
        set elements {}
        set first_flop [$block findInst [lindex [lindex $best_runs 0 0] 0]]
        lappend elements [list latch "scan_lockup_${chain}_start" $tile_clock $first_flop]
        set run_index 0
        foreach run $best_runs {
            if {$run_index > 0} {
                set last [lindex $elements end]
                lappend elements [list latch "scan_lockup_${chain}_tree$run_index" [lindex [dict get $tree_of [$last getName]] 1] $last]
            }
            foreach point $run {
                lappend elements [$block findInst [lindex $point 0]]
            }
            incr run_index
        }

        set latches [scan_wire_chain $chain $tile_net $elements $output_port]
        set run_lengths {}
        foreach run $best_runs {
            lappend run_lengths [llength $run]
        }
        lappend table [list $chain [llength $zone_points] [expr {[llength $best_runs] - 1}] $latches [join $run_lengths +] $best_length]
    }
}

# TIE REMOVAL
if {[$tie_net getITermCount] > 1} {
    error "scan stitch: [expr {[$tie_net getITermCount] - 1}] scan inputs are left on the tie"
}
set tie [$block findInst scan_tie]
[$tie_net getFirstOutput] disconnect
odb::dbNet_destroy $tie_net
odb::dbInst_destroy $tie

# REPORT
if {$::scan_level eq "efpga_top"} {
    puts "The flops of a top chain are those of its spine segment, behind four tile chains."
}
puts [format "%-6s %7s %13s %8s %-12s %7s" chain flops tree_changes latches runs wire_um]
set lengths {}
set units [$block getDbUnitsPerMicron]
foreach row [lsort -integer -index 0 $table] {
    lassign $row chain length changes latches runs wire
    lappend lengths $length
    puts [format "%-6d %7d %13d %8d %-12s %7.0f" $chain $length $changes $latches $runs [expr {double($wire) / $units}]]
}
puts "scan stitch $::scan_level: [llength $table] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
