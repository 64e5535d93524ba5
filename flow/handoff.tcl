# Hand-off views of the routed block at one corner

# Each corner is written in a session of its own. With several corners loaded, every view got the slow
# corner's clock-to-output, which would hide hold misses at the parent.
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# Layout, libraries and parasitics
source [file join [file dirname [info script]] read_routed.tcl]

# Constraints without the port drivers
# The driving cell of the constraints is counted into every arc of a timing model, which made the parent read
# hold 23 ps better than flat timing did. The parent drives the ports with its own cells.
set ::clock_tree_built 1
set sdc [open $::env(HANDOFF_SDC)]
set lines {}
set derates {early {cell 1.0 net 1.0} late {cell 1.0 net 1.0}}
foreach line [split [read $sdc] \n] {
    if {[string match "set_driving_cell *" $line]} continue
    if {[regexp {^set_timing_derate -(early|late) ([0-9.]+) -(cell|net)_delay$} $line -> side factor kind]} {
        dict set derates $side $kind $factor
    }
    lappend lines $line
}
close $sdc
file mkdir $out/views
set view_sdc $out/views/$corner.sdc
set file [open $view_sdc w]
puts $file [join $lines \n]
close $file
source $view_sdc

# Timing view
write_timing_model -library_name mslsu_$corner $out/mslsu_$corner.lib

# Derates of the delay arcs
# The model writer derates the port checks, but writes clock to output, the clock tree and the reset arcs with
# plain library delays, 5% short of the block's own late times and 5% over its early ones. We scale those tables
# by the design-wide derates of the constraints, late ones by the late factor and early ones (the groups with an
# sdf_cond, and the shortest clock tree path) by the early one.
foreach side {early late} {
    if {[dict get $derates $side cell] != [dict get $derates $side net]} {
        error "handoff: the $side derates of cells and wires differ, which one factor a table can't carry"
    }
}
proc scale_values {line factor} {
    if {![regexp {^([^"]*")([^"]*)(".*)$} $line -> head values tail]} {
        return $line
    }
    set scaled [lmap value [split $values ,] { format %.3f [expr {$value * $factor}] }]
    return "$head[join $scaled ,]$tail"
}
set model [open $out/mslsu_$corner.lib]
set text [split [read $model] \n]
close $model
set scaled {}
set type ""
set early 0
set factor ""
foreach line $text {
    switch -regexp -matchvar match -- $line {
        {^\s*timing\(\)} {
            set type ""
            set early 0
        }
        {^\s*timing_type\s*:\s*(\w+)} {
            set type [lindex $match 1]
        }
        {^\s*sdf_cond\s*:} {
            set early 1
        }
        {^\s*cell_(rise|fall)\(} {
            set side [expr {$early || $type eq "min_clock_tree_path" ? "early" : "late"}]
            set factor [dict get $derates $side cell]
        }
        {^\s*\}} {
            set factor ""
        }
        default {
            if {$factor ne ""} {
                set line [scale_values $line $factor]
            }
        }
    }
    lappend scaled $line
}
set model [open $out/mslsu_$corner.lib w]
puts -nonewline $model [join $scaled \n]
close $model

# Abstract, once
if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $out/mslsu.lef
}
