if {![info exists ::scan_level] || $::scan_level ni {efpga_tile efpga_top}} {
    error "scan swap: set ::scan_level to efpga_tile or efpga_top first"
}

set db [ord::get_db]
set block [ord::get_db_block]

# TAP UNIT
# The TAP's flops hold test_mode through the scan patterns, so they stay
# plain. Their flat names start with the name of the jtag_tap instance,
# which is read from the top's RTL.
set tap_prefixes {}
if {$::scan_level eq "efpga_top"} {
    foreach file [glob -nocomplain rtl/*/*.sv] {
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {![regexp {\mmodule\s+efpga_top\M} $text]} {
            continue
        }
        foreach {- instance} [regexp -all -inline {\mjtag_tap\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
            lappend tap_prefixes "$instance."
        }
    }
    if {[llength $tap_prefixes] != 1} {
        error "scan swap: expected one jtag_tap instance in efpga_top, found [llength $tap_prefixes]"
    }
}

# MASTER CLASSES
proc scan_master_class {master} {
    if {[$master isBlock] || ![$master isSequential]} {
        return other
    }
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq ""} {
        error "scan swap: no Liberty view of [$master getName]"
    }
    if {[get_property $cell is_clock_gate]} {
        return clock_gate
    }
    set roles {}
    foreach arc_set [get_timing_edges -of_objects $cell] {
        lappend roles [$arc_set role]
    }
    if {"Latch D to Q" in $roles} {
        return latch
    }
    if {"Reg Set/Clr" in $roles} {
        return async_flop
    }
    if {[$master findMTerm SI] ne "NULL"} {
        return scan_flop
    }
    return flop
}

# SORT
set swap_list {}
set tap_kept {}
set async_kept {}
set missing_twins {}
array set class_of {}
array set twin_of {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![info exists class_of($master_name)]} {
        set class_of($master_name) [scan_master_class $master]
    }
    if {$class_of($master_name) ni {flop async_flop}} {
        continue
    }

    set name [$inst getName]
    set in_tap 0
    foreach prefix $tap_prefixes {
        if {[string first $prefix $name] == 0} {
            set in_tap 1
        }
    }
    if {$in_tap} {
        lappend tap_kept $name
        continue
    }
    if {$class_of($master_name) eq "async_flop"} {
        lappend async_kept $name
        continue
    }

    if {![info exists twin_of($master_name)]} {
        set twin_of($master_name) NULL
        if {[regsub {^DFF([HL])QN(x[0-9]+_)} $master_name {SDF\1\2} twin_name]} {
            set twin_of($master_name) [$db findMaster $twin_name]
        }
    }
    if {$twin_of($master_name) eq "NULL"} {
        lappend missing_twins $master_name
        continue
    }
    lappend swap_list $inst
}

if {$missing_twins ne ""} {
    error "scan swap: no scan twin for [lsort -unique $missing_twins]"
}
if {$swap_list eq ""} {
    error "scan swap: no flops to swap"
}

# SCAN ENABLE
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "scan swap: no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable_net
}

# SCAN INPUT TIE
# Every scan input waits on one tie net until the stitch wires the chains.
set first_flop [lindex $swap_list 0]
regexp {_ASAP7_75t_\w+$} [[$first_flop getMaster] getName] vt_suffix
set tie_master [$db findMaster "TIELOx1$vt_suffix"]
if {$tie_master eq "NULL"} {
    error "scan swap: no TIELOx1$vt_suffix master"
}
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie]
foreach iterm [$tie getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND}} {
        set supply [[$first_flop findITerm $pin] getNet]
        if {$supply ne "NULL"} {
            $iterm connect $supply
            $iterm setSpecial
        }
    } elseif {[$iterm isOutputSignal]} {
        $iterm connect $tie_net
    }
}

# SWAP
array set swapped_count {}
foreach inst $swap_list {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set twin $twin_of($master_name)
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set module [$inst getModule]
    set region [$inst getRegion]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net [$iterm isSpecial] [$iterm getModNet]
        }
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name 0 $module]
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    if {$region ne "NULL"} {
        $region addInst $scan_flop
    }
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    foreach {pin net special module_net} $connections {
        set iterm [$scan_flop findITerm $pin]
        $iterm connect $net
        if {$special} {
            $iterm setSpecial
        }
        if {$module_net ne "NULL"} {
            $iterm connect $module_net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    [$scan_flop findITerm SI] connect $tie_net

    incr swapped_count($master_name)
}

# REPORT
puts "scan swap $::scan_level: [llength $swap_list] flops swapped"
foreach master_name [lsort [array names swapped_count]] {
    puts [format "  %-28s -> %-26s %6d" $master_name [$twin_of($master_name) getName] $swapped_count($master_name)]
}
puts "scan swap $::scan_level: [llength $tap_kept] TAP flops kept"
puts "scan swap $::scan_level: [llength $async_kept] asynchronous set or reset flops kept"
foreach name [lsort $async_kept] {
    puts "  $name"
}
