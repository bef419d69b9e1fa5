proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set modes [split [env_or MODES func,config,shift,capture,bist] ,]
set corners [split [env_or CORNERS slow,fast] ,]
set constraints [env_or SDC_DIR constraints/efpga_top]
set tile_count 8
set skew_limit_ps 75.0
set path_limit 5000
set script [file normalize [info script]]
set output $::env(OUTPUT)
file mkdir $output

proc fail_and_exit {message} {
    puts "FAIL $message"
    puts "flat_timing: could not run"
    exit 2
}

# Times come in the Liberty's unit.
proc to_ps {value} {
    expr {$value * [sta::unit_scale time] / 1e-12}
}

proc ps {value} {
    format %.1f $value
}

proc ns {value} {
    format %.3f [expr {[to_ps $value] / 1000.0}]
}

# SESSION OF ONE MODE AND CORNER
proc time_scene {mode corner} {
    global output constraints tile_count skew_limit_ps path_limit

    set top_netlist $::env(TOP_NETLIST)
    set tile_netlist $::env(TILE_NETLIST)
    set top_spef [string map [list "{corner}" $corner] [env_or TOP_SPEF ""]]
    set tile_spef [string map [list "{corner}" $corner] [env_or TILE_SPEF ""]]
    set tree_built [env_or CLOCK_TREE 0]

    # LIBERTY
    set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set process [dict get {slow SS fast FF} $corner]
    foreach vt {RVT LVT SLVT} {
        read_liberty $kit/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty $kit/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $output/liberty/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    # The register file has a typical view alone, which every corner uses.
    read_liberty $kit/fakeregfile_128x64.lib

    # NETLISTS
    # The tile enters as its netlist, so no timing view of it is read.
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design efpga_top
    set tiles [get_cells -filter "ref_name == efpga_tile" *]
    if {[llength $tiles] != $tile_count} {
        fail_and_exit "netlist: [llength $tiles] efpga_tile instances in $top_netlist, expected $tile_count"
    }

    # PARASITICS
    if {$top_spef ne ""} {
        read_spef $top_spef
    }
    if {$tile_spef ne ""} {
        foreach tile $tiles {
            read_spef -path [get_full_name $tile] $tile_spef
        }
    }

    # CONSTRAINTS
    # With a built tree the port budgets follow the registers' mean arrival.
    set ::clock_tree_built $tree_built
    read_sdc $constraints/$mode.sdc
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }

    # SLACK
    file delete $output/${mode}_${corner}_internal.rpt
    # Port budgets count from the mean clock arrival at the level's own
    # registers. The flat netlist adds the tiles' registers to that mean and
    # moves every budget, so paths that start or end at a top port are
    # judged by sign-off at the top and only noted here.
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -path_delay $side -group_path_count $path_limit -endpoint_path_count 1 -sort_by_slack]
        set worst ""
        set total 0.0
        set endpoint none
        set port_worst ""
        set port_endpoint none
        foreach end $ends {
            set slack [get_property $end slack]
            set start [get_property $end startpoint]
            set finish [get_property $end endpoint]
            if {[get_property $start is_port] || [get_property $finish is_port]} {
                if {$port_worst eq "" || $slack < $port_worst} {
                    set port_worst $slack
                    set port_endpoint [get_full_name $finish]
                }
                continue
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set endpoint [get_full_name $finish]
                set worst_pin $finish
            }
        }
        if {$worst eq ""} {
            puts "FAIL $check $mode $corner: the $path_limit worst endpoints all lie on ports"
            continue
        }
        if {[llength $ends] >= $path_limit && $worst < 0} {
            set total "below [ns $total]"
        } else {
            set total [ns $total]
        }
        set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
        puts "$verdict $check $mode $corner: worst slack [ns $worst] ns, TNS $total ns, worst endpoint $endpoint"
        report_checks -path_delay $side -to $worst_pin -fields {slew capacitance fanout} >> $output/${mode}_${corner}_internal.rpt
        if {$port_worst ne ""} {
            puts "NOTE $check $mode $corner: worst port path [ns $port_worst] ns at $port_endpoint, against a mean arrival that the tiles' registers move"
        }
    }
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $output/${mode}_$corner.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} >> $output/${mode}_$corner.rpt

    # TEST-MODE SKEW AT THE TILE PINS
    # Both tile clock pins carry cfg_clk in capture mode. OpenSTA times no
    # hierarchical pin, so a pin's arrival is read at the earliest of the
    # cells that it drives inside the tile. Without a tree the clocks still
    # propagate here, since ideal arrivals would always agree. A hold check
    # between the trees sets one pin's late arrival against the other's
    # early one, so the skew is taken that way, in both directions.
    if {$mode ne "capture"} {
        return
    }
    set_propagated_clock [all_clocks]
    foreach tile $tiles {
        set name [get_full_name $tile]
        set arrivals {}
        foreach pin {fabric_clk cfg_clk} {
            set loads [get_pins -quiet -of_objects [get_nets -quiet $name/$pin]]
            set early {}
            set late {}
            foreach load $loads {
                if {[get_property $load direction] ne "input"} {
                    continue
                }
                with_output_to_variable text [list report_arrival -digits 3 $load]
                if {[regexp {\(cfg_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> min max]} {
                    lappend early [to_ps $min]
                    lappend late [to_ps $max]
                }
            }
            if {$early eq ""} {
                puts "FAIL skew $name $corner: no rising cfg_clk arrival behind its $pin pin"
                set arrivals {}
                break
            }
            lappend arrivals [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$late]
        }
        if {$arrivals eq ""} {
            continue
        }
        lassign $arrivals fabric_early fabric_late ring_early ring_late
        set skew [expr {max($fabric_late - $ring_early, $ring_late - $fabric_early)}]
        set verdict [expr {$skew > $skew_limit_ps ? "FAIL" : "PASS"}]
        puts "$verdict skew $name $corner: cfg_clk at fabric_clk pin [ps $fabric_early]:[ps $fabric_late] ps,\
            at cfg_clk pin [ps $ring_early]:[ps $ring_late] ps, skew [ps $skew] ps, limit [ps $skew_limit_ps] ps"
    }
}

if {[info exists ::env(SCENE)]} {
    lassign [split $::env(SCENE) /] mode corner
    time_scene $mode $corner
    puts "DONE $mode $corner"
    exit 0
}

# ALL MODES AND CORNERS
# Each mode and corner is timed in a session of its own, a few at a time.
foreach name {TOP_NETLIST TILE_NETLIST} {
    if {![file readable [env_or $name ""]]} {
        fail_and_exit "input: $name is unset or unreadable"
    }
}
set parasitics {}
foreach name {TOP_SPEF TILE_SPEF} {
    if {[env_or $name ""] eq ""} {
        lappend parasitics "no [string tolower [lindex [split $name _] 0]] parasitics"
        continue
    }
    foreach corner $corners {
        set path [string map [list "{corner}" $corner] [env_or $name ""]]
        if {![file readable $path]} {
            fail_and_exit "input: $name for $corner ($path) is unreadable"
        }
    }
    lappend parasitics "parasitics [env_or $name {}]"
}
set parasitics [join $parasitics ", "]
set clocks [expr {[env_or CLOCK_TREE 0] ? "propagated clocks" : "ideal clocks, no clock tree"}]
puts "NOTE netlists $::env(TOP_NETLIST) and $::env(TILE_NETLIST), $parasitics, $clocks"

# MENDED CLOCK GATES
# The kit's clock gates carry a condition on the falling arc that, with ENA
# or SE held at 1 as in the test modes, disables the default arc too, so no
# rising edge would pass. The sessions read copies without that condition.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $output/liberty
foreach corner $corners {
    set process [dict get {slow SS fast FF} $corner]
    foreach vt {RVT LVT SLVT} {
        set sequential asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        set channel [open $kit/$sequential]
        set text [read $channel]
        close $channel
        set pattern {(timing_type\s*:\s*combinational_fall\s*;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;}
        if {[regsub -all $pattern $text {\1} text] == 0} {
            fail_and_exit "liberty: no clock gate condition found in $sequential"
        }
        set channel [open $output/liberty/$sequential w]
        puts -nonewline $channel $text
        close $channel
    }
}

set jobs [env_or JOBS 2]
set pending {}
foreach mode $modes {
    foreach corner $corners {
        lappend pending $mode/$corner
    }
}

proc start_scene {scene} {
    global output running script
    set log $output/[string map {/ _} $scene].log
    set command [list env SCENE=$scene [info nameofexecutable] -no_splash -exit $script]
    set channel [open "|$command 2>@1" r]
    fconfigure $channel -blocking 0
    set running($channel) [list $scene [open $log w] {} 0]
    fileevent $channel readable [list read_scene $channel]
}

proc read_scene {channel} {
    global running results finished
    lassign $running($channel) scene log lines done
    while {[gets $channel line] >= 0} {
        puts $log $line
        if {[regexp {^(PASS|FAIL|NOTE) } $line]} {
            lappend lines $line
        }
        if {[string match "DONE *" $line]} {
            set done 1
        }
    }
    set running($channel) [list $scene $log $lines $done]
    if {![eof $channel]} {
        return
    }
    fconfigure $channel -blocking 1
    set status ok
    if {[catch {close $channel}]} {
        set status crashed
    }
    close $log
    if {$done ne "1" || $status ne "ok"} {
        lappend lines "FAIL session $scene: ended without all its results, see [string map {/ _} $scene].log"
    }
    dict set results $scene $lines
    unset running($channel)
    incr finished
}

set results [dict create]
set finished 0
array set running {}
set total [llength $pending]
while {$finished < $total} {
    while {[array size running] < $jobs && $pending ne ""} {
        start_scene [lindex $pending 0]
        set pending [lrange $pending 1 end]
    }
    vwait finished
}

set checks 0
set failed 0
foreach mode $modes {
    foreach corner $corners {
        foreach line [dict get $results $mode/$corner] {
            puts $line
            if {[string match "NOTE *" $line]} {
                continue
            }
            incr checks
            if {[string match "FAIL *" $line]} {
                incr failed
            }
        }
    }
}
puts "flat_timing: $checks checks, $failed failed ($parasitics, $clocks)"
exit [expr {$failed > 0}]
