# Routed timing at each corner

# The final report reads the SPEF once for all corners, which left the fast corner's hold a few ps off. Each
# corner reads it again on its own.
set reports $::env(REPORTS_DIR)
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

foreach corner {slow fast} {
    foreach side {max min} {
        report_checks -path_delay $side -corner $corner -group_path_count 1 -format end -digits 1 \
            > $reports/6_${side}_$corner.rpt
        foreach clock {clk_core clk_fabric} {
            report_checks -path_delay $side -corner $corner -path_group $clock -group_path_count 1 \
                -fields {slew capacitance fanout} -digits 1 > $reports/6_${side}_${corner}_$clock.rpt
        }
    }
    report_clock_latency -corner $corner -digits 1 > $reports/6_clock_latency_$corner.rpt
    report_clock_skew -setup -corner $corner -digits 1 > $reports/6_clock_skew_$corner.rpt
}
report_tns -digits 1 > $reports/6_slack.rpt
report_worst_slack -max -digits 1 >> $reports/6_slack.rpt
report_tns -min -digits 1 >> $reports/6_slack.rpt
report_worst_slack -min -digits 1 >> $reports/6_slack.rpt
