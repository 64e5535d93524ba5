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

# SRAM paths
# Worst setup slack into and out of each macro, worst hold slack at its inputs, and its clock arrival, over
# both corners, for the balance that the SRAM clocks ahead of their registers give (sram_clock.tcl)
set report [open $reports/6_sram_paths.rpt w]
puts $report [format "%-62s %9s %9s %9s %9s" macro clock setup_in setup_out hold_in]
foreach inst [get_cells -filter "ref_name =~ fake*"] {
    set worst(setup_in) 1e9
    set worst(setup_out) 1e9
    set worst(hold_in) 1e9
    set clock ""
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_clock]} {
            set clock [get_property $pin arrival_max_rise]
            continue
        }
        set direction [get_property $pin direction]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$direction eq "input"} {
            if {$setup ne "" && $setup < $worst(setup_in)} {
                set worst(setup_in) $setup
            }
            if {$hold ne "" && $hold < $worst(hold_in)} {
                set worst(hold_in) $hold
            }
        } elseif {$setup ne "" && $setup < $worst(setup_out)} {
            set worst(setup_out) $setup
        }
    }
    puts $report [format "%-62s %9.1f %9.1f %9.1f %9.1f" [get_full_name $inst] $clock $worst(setup_in) \
        $worst(setup_out) $worst(hold_in)]
}
close $report
