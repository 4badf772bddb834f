# Final timing at both corners

# Annotate each corner from the extracted SPEF
# The final report reads the SPEF once, for one corner only, which leaves the other on estimates.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report the worst slack and the worst paths of each corner
set report [open $::env(REPORTS_DIR)/6_final_timing.txt w]
foreach corner $::env(CORNERS) {
    set line [format "final: corner %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    puts $line
    puts $report $line
}
close $report
foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay max -group_path_count 5 -format end >> $::env(REPORTS_DIR)/6_final_timing.txt
    report_checks -corner $corner -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/6_final_timing.txt
}
