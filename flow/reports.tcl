proc report_stage {stage} {
    global results

    # SLACK BY MODE AND CORNER
    puts [format "%-14s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach scene [get_scenes] {
        set name [get_name $scene]
        puts [format "%-14s %10.1f %12.1f %10.1f %12.1f" $name \
            [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
            [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
    }
    report_design_area

    # PATHS AND CLOCK TREES
    set report $results/$stage.timing.txt
    report_checks -path_delay max -group_path_count 1 -format end > $report
    report_checks -path_delay min -group_path_count 1 -format end >> $report
    report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $report
    report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} >> $report
    foreach corner {slow fast} {
        report_clock_skew -scenes $corner >> $report
        report_clock_skew -hold -scenes $corner >> $report
        report_clock_latency -scenes $corner >> $report
    }
}

# MARKERS
proc marker_count {name} {
    set category [[ord::get_db_block] findMarkerCategory $name]
    if {$category eq "NULL"} {
        return 0
    }
    return [$category getMarkerCount]
}

# TEST-MODE PIN SKEW
# Mean arrival of the rising clock at a pin, and the worst difference
# between two pins over the scenes, second minus first.
proc pin_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2}]
}

proc pin_skew {first second scenes} {
    set worst 0.0
    foreach scene $scenes {
        set skew [expr {[pin_arrival $second $scene] - [pin_arrival $first $scene]}]
        if {abs($skew) > abs($worst)} {
            set worst $skew
        }
    }
    return $worst
}
