# Setup ECO on the routed database

# The last setup repair sees global-route wires, and after detailed routing the worst paths come out up to 40 ps
# short of it (attempts 4 and 5 of run grid-1: -13.1 and -10.6 ps against +30 promised). Those paths, the
# fill data into the mask-data SRAMs through the delay cells of the tree's hold repair, have many LVT cells. Each
# LVT cell on a path under ECO_SETUP_TARGET (ps, slow corner, extracted wires) takes its SLVT twin, which has the
# same footprint and pins, so no wire moves. A swap whose cell then carries a hold path under ECO_HOLD_FLOOR (ps,
# fast corner), or under its own hold slack before the swap where that was less, is taken back. That check also
# lets the delay cells of hold repair swap, as on the scan input into return_data[2] (an HB4 after a port
# buffer, +24.7 ps at sign-off with it in LVT). Registers, clock gates, the clock tree and cells that the flow
# marks untouchable keep their cells.
set target [expr {double($::env(ECO_SETUP_TARGET))}]
set hold_floor [expr {double($::env(ECO_HOLD_FLOOR))}]
set report [open $::env(REPORTS_DIR)/6_eco_setup.rpt w]

# Extracted parasitics, read by each corner on its own
set spef $::env(RESULTS_DIR)/6_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
file delete $spef

proc slvt_twin {inst} {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![string match *_ASAP7_75t_L $master]} {
        return ""
    }
    set cell [get_cells [string map {\\ \\\\} [$inst getName]]]
    if {[get_property [get_lib_cells -of_objects $cell] is_sequential]
            || [get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
        return ""
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} {
            return ""
        }
    }
    set twin [get_lib_cells -quiet */[string range $master 0 end-1]SL]
    if {$twin eq ""} {
        return ""
    }
    return $twin
}

proc worst_hold {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [string map {\\ \\\\} [$inst getName]]]] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

puts $report [format "before: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
set block [ord::get_db_block]
set kept 0
set taken_back 0
for {set round 1} {$round <= 5} {incr round} {

    # Cells of the paths under the target
    set swaps {}
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 20 \
            -slack_max $target] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[catch {get_full_name [get_cells -of_objects $pin]} name]} {
                continue
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [dict exists $swaps [$inst getName]]} {
                continue
            }
            set twin [slvt_twin $inst]
            if {$twin ne ""} {
                dict set swaps [$inst getName] [list $inst [[$inst getMaster] getName] [worst_hold $inst]]
                replace_cell [get_cells [string map {\\ \\\\} [$inst getName]]] $twin
            }
        }
    }
    if {[dict size $swaps] == 0} {
        break
    }

    # Hold check of each swapped cell
    set back 0
    dict for {name swap} $swaps {
        lassign $swap inst master hold_before
        if {[worst_hold $inst] < min($hold_floor, $hold_before)} {
            replace_cell [get_cells [string map {\\ \\\\} $name]] [get_lib_cells */$master]
            incr back
        }
    }
    incr kept [expr {[dict size $swaps] - $back}]
    incr taken_back $back
    puts $report [format "round %d: %d cells to SLVT, %d taken back for hold; setup %.1f ps, hold %.1f ps" $round \
        [dict size $swaps] $back [worst_slack -max] [worst_slack -min]]
    if {$back == [dict size $swaps]} {
        break
    }
}
puts $report [format "after: %d cells to SLVT, %d taken back; setup %.1f ps, hold %.1f ps" $kept $taken_back \
    [worst_slack -max] [worst_slack -min]]
close $report
