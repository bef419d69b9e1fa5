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
