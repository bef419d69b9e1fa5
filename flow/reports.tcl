# Worst and total slack of every mode and corner, the worst paths, and the
# clock trees, in the log and in STAGE.timing.txt.
proc report_stage {stage} {
    global results

    puts [format "%-14s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach scene [get_scenes] {
        set name [get_name $scene]
        puts [format "%-14s %10.1f %12.1f %10.1f %12.1f" $name \
            [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
            [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
    }
    report_design_area

    set report $results/$stage.timing.txt
    report_checks -path_delay max -group_path_count 1 -format end > $report
    report_checks -path_delay min -group_path_count 1 -format end >> $report
    report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $report
    report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} >> $report
    report_clock_skew >> $report
    report_clock_skew -hold >> $report
    report_clock_latency >> $report
}
