# Port timing of the routed block at one corner, as the hand-off timing model states it

set corner $::env(HANDOFF_CORNER)
set out $::env(ABSTRACT_CSV)

# Layout, libraries and parasitics
source [file join [file dirname [info script]] read_routed.tcl]

# Constraints of the model
# The view's own copy, without the port drivers, so the ports see the same zero slew as the model's first
# table column.
set ::clock_tree_built 1
source $::env(HANDOFF_DIR)/views/$corner.sdc

# Clock slews at the clock pins
proc clock_slew {clock min_max} {
    set slews {}
    foreach source [get_property $clock sources] {
        lappend slews [get_property $source slew_${min_max}_rise]
    }
    return [tcl::mathfunc::max {*}$slews]
}

set file [open $out w]
puts $file "# corner = $corner"
puts $file "# design = [current_design]"
puts $file "# database = $::env(ROUTED_ODB)"
puts $file "# spef = $::env(ROUTED_SPEF)"
puts $file "# constraints = $::env(HANDOFF_DIR)/views/$corner.sdc"
puts $file "port,direction,figure,clock,transition,value,data_slew,clock_slew,load,pin"

set ports [get_ports {rf_* l1_* l2_* scan_* test_mode}]

# Inputs
# Setup is the data delay plus the check less the early capture clock, and hold the late capture clock plus the
# check less the early data delay, both counted from the clock pin's edge, as the model's check arcs are.
foreach port [get_ports -filter "direction == input" $ports] {
    set name [get_full_name $port]
    set timed 0
    foreach min_max {max min} {
        set figure [expr {$min_max eq "max" ? "setup" : "hold"}]
        set clock_side [expr {$min_max eq "max" ? "min" : "max"}]
        foreach rise_fall {rise fall} {
            set worst [dict create]
            foreach path_end [find_timing_paths -${rise_fall}_from $port -path_delay $min_max \
                    -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                if {!([$path_end is_check] || [$path_end is_gated_clock])} continue
                if {[[$path_end target_clk_edge] transition] ne "^"} {
                    error "$name is checked on a falling clock edge, which the comparison does not cover"
                }
                set points [get_property $path_end points]
                set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                set clock_delay [expr {[$path_end target_clk_delay] * 1e12}]
                set margin [expr {[$path_end margin] * 1e12}]
                if {$figure eq "setup"} {
                    set value [expr {$data + $margin - $clock_delay}]
                } else {
                    set value [expr {$clock_delay + $margin - $data}]
                }
                set clock [get_property $path_end endpoint_clock]
                set key [get_name $clock]
                if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $value [get_full_name [get_property $path_end endpoint]] $clock]
                }
            }
            dict for {key found} $worst {
                lassign $found value pin clock
                set data_slew [get_property $port slew_${min_max}_${rise_fall}]
                puts $file [join [list $name input $figure $key $rise_fall [format %.4f $value] \
                    [format %.4f $data_slew] [format %.4f [clock_slew $clock $clock_side]] "" $pin] ,]
                set timed 1
            }
        }
    }
    if {!$timed} {
        puts $file "$name,input,untimed,,,,,,,"
    }
}

# Outputs
# Clock to output is the arrival at the pin less the launching edge, through the clock tree, at the pin's whole
# load as the model's tables count it. The model has no reconvergence credit, so the earliest or latest arrival
# over every path to the pin is taken, not the path of the worst slack, whose credit can differ.
foreach port [get_ports -filter "direction == output" $ports] {
    set name [get_full_name $port]
    with_output_to_variable net_report {report_net -digits 6 [get_nets -of_objects $port]}
    if {![regexp {Total capacitance:\s*([-0-9.eE+]+)} $net_report -> load]} {
        error "no total capacitance in the net report of $name"
    }
    set timed 0
    foreach min_max {max min} {
        set figure [expr {$min_max eq "max" ? "output_max" : "output_min"}]
        foreach rise_fall {rise fall} {
            set worst [dict create]
            foreach path_end [find_timing_paths -${rise_fall}_to $port -path_delay $min_max -group_path_count 50 \
                    -endpoint_path_count 50 -unique_paths_to_endpoint] {
                if {![$path_end is_output_delay] || [$path_end is_path_delay]} continue
                if {[[$path_end target_clk_edge] transition] ne "^"} {
                    error "$name is timed against a falling clock edge, which the comparison does not cover"
                }
                if {[get_property [get_property $path_end startpoint] is_port]} continue
                set clock [get_property $path_end startpoint_clock]
                if {[get_name $clock] ne [get_name [get_property $path_end endpoint_clock]]} continue
                set capture [expr {[$path_end target_clk_time] * 1e12}]
                set launch [expr {$min_max eq "max" ? $capture - [get_property $clock period] : $capture}]
                set points [get_property $path_end points]
                set value [expr {[get_property [lindex $points end] arrival] - $launch}]
                set key [get_name $clock]
                set better [expr {$min_max eq "max" ? "+1" : "-1"}]
                if {![dict exists $worst $key] || ($value - [lindex [dict get $worst $key] 0]) * $better > 0} {
                    dict set worst $key [list $value [get_full_name [get_property $path_end startpoint]] $clock]
                }
            }
            dict for {key found} $worst {
                lassign $found value pin clock
                puts $file [join [list $name output $figure $key $rise_fall [format %.4f $value] "" \
                    [format %.4f [clock_slew $clock $min_max]] [format %.4f $load] $pin] ,]
                set timed 1
            }
        }
    }
    if {!$timed} {
        puts $file "$name,output,untimed,,,,,,,"
    }
}
close $file
