# Placed timing, port flop distances, density map and DEF

set reports $::env(REPORTS_DIR)
estimate_parasitics -placement

# Setup at the slow corner
# The bounds on the resets and the clock crossings form a path group of their own.
foreach {group name} {clk_core clk_core clk_fabric clk_fabric {path delay} max_delay} {
    report_checks -path_delay max -path_group [list $group] -corner slow -group_path_count 5 \
        -fields {slew capacitance fanout} -digits 1 > $reports/3_setup_$name.rpt
    report_checks -path_delay max -path_group [list $group] -corner slow -group_path_count 200 \
        -format end -digits 1 > $reports/3_setup_${name}_ends.rpt
}
report_tns -digits 1 > $reports/3_setup_summary.rpt
report_wns -digits 1 >> $reports/3_setup_summary.rpt

# Register-file port flops
# With 376 ps left inside the block, every register-file port needs its flop within about 20 um of the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc flops_behind {net direction depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            lappend found $inst
        } elseif {$depth > 0 && [string match BUF* $master]} {
            set pin [expr {$direction eq "in" ? "Y" : "A"}]
            lappend found {*}[flops_behind [[$inst findITerm $pin] getNet] $direction [expr {$depth - 1}]]
        }
    }
    return $found
}
set distances [open $reports/3_rf_port_flops.rpt w]
set far 0
set worst 0.0
foreach bterm [$block getBTerms] {
    if {![string match rf_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
    set pin [$bterm getBBox]
    foreach flop [flops_behind [$bterm getNet] $direction 3] {
        set box [$flop getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0) + \
            abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0)) / $dbu}]
        set worst [expr {max($worst, $distance)}]
        if {$distance > 20} {
            incr far
            puts $distances [format "%-24s %-60s %6.1f um" [$bterm getName] [$flop getName] $distance]
        }
    }
}
puts $distances [format "%d port flops beyond 20 um, farthest %.1f um" $far $worst]
close $distances

# Density map
# Cell area, taps included, over row area in bins of 10 um, north row first; macros and halos have no rows.
set bin 10.0
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core xMax] - [$core xMin]) / $dbu / $bin))}]
set rows [expr {int(ceil(double([$core yMax] - [$core yMin]) / $dbu / $bin))}]
array set used {}
array set free {}
for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $rows} {incr line} {
        set used($column,$line) 0.0
        set free($column,$line) 0.0
    }
}
set step [expr {round($bin * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set line [expr {int(([$box yMin] - [$core yMin]) / $step)}]
    for {set x [$box xMin]} {$x < [$box xMax]} {set x $next} {
        set column [expr {int(($x - [$core xMin]) / $step)}]
        set next [expr {min([$box xMax], [$core xMin] + ($column + 1) * $step)}]
        set free($column,$line) [expr {$free($column,$line) + ($next - $x) * double([$box dy]) / $dbu / $dbu}]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set column [expr {int(([$box xMin] - [$core xMin]) / $step)}]
    set line [expr {int(([$box yMin] - [$core yMin]) / $step)}]
    set used($column,$line) [expr {$used($column,$line) + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set map [open $reports/3_density.rpt w]
puts $map "cell density in percent of free row area, bins of $bin um, north row first, west column first"
for {set line [expr {$rows - 1}]} {$line >= 0} {incr line -1} {
    set text ""
    for {set column 0} {$column < $columns} {incr column} {
        if {$free($column,$line) < 0.25 * $bin * $bin} {
            append text "   ."
        } else {
            append text [format " %3.0f" [expr {100 * $used($column,$line) / $free($column,$line)}]]
        }
    }
    puts $map $text
}
close $map

write_def $::env(RESULTS_DIR)/3_place.def
