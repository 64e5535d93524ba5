# SRAM clock pins on the register tree, then constraints and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a net, through the tree's buffers and inverters, or "" behind a clock gate
proc ungated_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return ""
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

# Register clock pins on ungated leaves, by clock
array unset ::leaf_port
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {![info exists ::leaf_port($name)]} {
        set ::leaf_port($name) [ungated_port $net]
    }
    if {$::leaf_port($name) ne ""} {
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        dict lappend leaves $::leaf_port($name) [list $x $y $net]
    }
}

# Each SRAM gets a leaf buffer of its own, a sibling of the leaf of the nearest register on its clock, so that
# the macro is clocked with the registers around it. Hung on that register leaf itself, a 1R1W macro's two clock
# pins (25 fF each) took its slew at the registers to 72 ps at the typical corner, over the 60 ps allowed (run
# release-3).
set sram_pins [dict create]
foreach entry $::sram_clock_pins {
    lassign $entry iterm port
    set box [[$iterm getInst] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$iterm getAvgXY] found x y
    if {$found} {
        set pin_x $x
        set pin_y $y
    }
    set best ""
    set shortest 0
    foreach leaf [dict get $leaves $port] {
        lassign $leaf x y net
        set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $length < $shortest} {
            set best $net
            set best_x $x
            set best_y $y
            set shortest $length
        }
    }
    set parent ""
    foreach leaf_iterm [$best getITerms] {
        if {[$leaf_iterm isOutputSignal]} {
            set parent [[[$leaf_iterm getInst] findITerm A] getNet]
        }
    }
    set macro [string map {\\ {}} [[$iterm getInst] getName]]
    dict lappend sram_iterms $macro $iterm
    dict set sram_inst $macro [$iterm getInst]
    dict lappend sram_pins $macro $macro/[[$iterm getMTerm] getName]
    dict set sram_place $macro [list $best_x $best_y [$best getName] $shortest $parent]
}

# A macro's pins all join the branch found for its last pin, since one buffer must drive them all.
foreach macro [dict keys $sram_pins] {
    lassign [dict get $sram_place $macro] x y leaf distance parent
    foreach iterm [dict get $sram_iterms $macro] {
        $iterm connect $parent
    }
    set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [dict get $sram_pins $macro]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkbuf_sram -net_name clknet_sram]
    puts [format "cts_finish: %s on %s beside %s, %.1f um from its nearest register" \
        [join [dict get $sram_pins $macro]] [get_full_name $buffer] $leaf [expr {double($distance) / $dbu}]]
    dict set sram_buffer $macro [$block findInst [get_full_name $buffer]]
}
estimate_parasitics -placement

# Scan enable tree
set enable [[$block findBTerm scan_en] getNet]
puts "cts_finish: scan_en drives [llength [$enable getITerms]] pins at the port"

source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

source [file join [file dirname [info script]] post_cts.tcl]

# Tree and slack after repair
set reports $::env(REPORTS_DIR)
report_clock_skew -setup -digits 1 > $reports/4_clock_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/4_clock_skew.rpt
report_tns -digits 1 > $reports/4_slack.rpt
report_worst_slack -max -digits 1 >> $reports/4_slack.rpt
report_tns -min -digits 1 >> $reports/4_slack.rpt
report_worst_slack -min -digits 1 >> $reports/4_slack.rpt
foreach corner {slow fast} {
    foreach side {max min} {
        report_checks -path_delay $side -corner $corner -group_path_count 1 -format end -digits 1 \
            > $reports/4_${side}_$corner.rpt
    }
}

source [file join [file dirname [info script]] report_tree.tcl]
