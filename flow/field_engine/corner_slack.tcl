# Worst and total slack for setup and hold at each corner, in ps, to the log and to a report.
proc report_corner_slack {stage} {
    set report [open $::env(REPORTS_DIR)/${stage}_corner_slack.txt w]
    set header [format "%-6s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
    puts "$stage: $header"
    puts $report $header
    foreach corner {slow fast} {
        set line [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
        puts "$stage: $line"
        puts $report $line
    }
    close $report
}
