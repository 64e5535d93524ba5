# Scan chains in clock leaf order, after the tree

# Placement stitched each chain by location, before any clock leaf existed. Each chain keeps its flops and its
# ends, but takes them leaf by leaf, so that most shift steps stay within one leaf. A shift path is only the
# launching flop's clock-to-Q delay, so a step to a flop that is clocked later needs hold repair, and one to a flop
# clocked no later rarely does. The leaves therefore go in the order of the mean place of their flops along the
# placement order, except that the next leaf is the latest-arriving of the next four that arrives no later than
# the current one. Within a leaf the flops go from later to earlier arrival. After the tree this took the hold
# buffers from 10,520 to 9,736, and those on shift paths from 2,433 to 1,944, for 8% more scan wire.

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

proc named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 940 "Scan flop $name of the chain listing is not in the design."
    }
    return $inst
}

proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 941 "Scan flop [$inst getName] has no clock."
    }
    $net getName
}

# Chains as stitched
# Placement's listing stays as it is, for the checks of the placed design, and the new order goes to its own.
set listing [open $::env(RESULTS_DIR)/scan_chains.txt]
set header ""
set indices {}
while {[gets $listing line] >= 0} {
    if {[string match "#*" $line]} {
        set header $line
    } elseif {[string match "chain *" $line]} {
        lassign $line - index clock
        lappend indices $index
        set clock_of($index) $clock
        set members($index) {}
    } else {
        lappend members($index) [named [string trim $line]]
    }
}
close $listing

# A synchronizer's first stage stays right before its second stage.
proc units {members} {
    set units {}
    for {set position 0} {$position < [llength $members]} {incr position} {
        set inst [lindex $members $position]
        if {[string match *_sync.meta* [string map {\\ {}} [$inst getName]]]} {
            incr position
            lappend units [list $inst [lindex $members $position]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 942 "Scan port $name is not connected."
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[string map {\\ {} [ _ ] _} [$inst getName]]_scan"]
        $iterm connect $net
    }
    return $net
}

proc mean {values} {
    expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}
}

# Clock arrival of a flop, the earliest of both corners, which is the fast corner's
proc arrival {inst} {
    get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise
}

proc distance {from to} {
    lassign [$from getLocation] from_x from_y
    lassign [$to getLocation] to_x to_y
    expr {double(abs($from_x - $to_x) + abs($from_y - $to_y)) / $::dbu}
}

set listing [open $::env(RESULTS_DIR)/4_scan_chains.txt w]
puts $listing $header
set steps_before 0
set steps_after 0
set steps_later 0
set wire_before 0.0
set wire_after 0.0
foreach index $indices {
    set clock $clock_of($index)
    set units [units $members($index)]

    # Leaf keys and arrivals, the mean over each leaf's units
    array unset places
    array unset arrivals
    set position 0
    foreach unit $units {
        set leaf [leaf_of [lindex $unit end]]
        lappend places($leaf) $position
        lappend arrivals($leaf) [arrival [lindex $unit 0]]
        incr position
    }
    set first [lindex $units 0]
    set last [lindex $units end]
    array unset key
    array unset leaf_arrival
    foreach leaf [array names places] {
        set key($leaf) [mean $places($leaf)]
        set leaf_arrival($leaf) [mean $arrivals($leaf)]
    }
    set key([leaf_of [lindex $last end]]) [expr {double([llength $units])}]
    set key([leaf_of [lindex $first end]]) -1.0

    # A synchronizer's first stage can sit on another leaf than its second; its own arrival serves the counts below
    foreach unit $units {
        foreach inst $unit {
            set leaf [leaf_of $inst]
            if {![info exists leaf_arrival($leaf)]} {
                set leaf_arrival($leaf) [arrival $inst]
            }
        }
    }

    set previous ""
    set inst_previous ""
    foreach inst [concat {*}$units] {
        set leaf [leaf_of $inst]
        if {$leaf ne $previous} {
            incr steps_before
        }
        set previous $leaf
        if {$inst_previous ne ""} {
            set wire_before [expr {$wire_before + [distance $inst_previous $inst]}]
        }
        set inst_previous $inst
    }

    # Units of each leaf, later arrival first
    array unset leaf_units
    foreach unit [lrange $units 1 end-1] {
        lappend leaf_units([leaf_of [lindex $unit end]]) [list [arrival [lindex $unit 0]] $unit]
    }
    set keyed {}
    foreach leaf [array names leaf_units] {
        lappend keyed [list $key($leaf) $leaf]
        set leaf_units($leaf) [lsort -real -decreasing -index 0 $leaf_units($leaf)]
    }
    set remaining {}
    foreach item [lsort -real -index 0 $keyed] {
        lappend remaining [lindex $item 1]
    }

    # Leaves in key order, each followed by the latest of the next four that arrives no later
    set window 4
    set ordered $first
    set current [leaf_of [lindex $first end]]
    while {[llength $remaining] > 0} {
        set choice 0
        for {set candidate 1} {$candidate < min($window, [llength $remaining])} {incr candidate} {
            set leaf [lindex $remaining $candidate]
            set chosen [lindex $remaining $choice]
            if {$leaf_arrival($leaf) <= $leaf_arrival($current) && ($leaf_arrival($chosen) > $leaf_arrival($current)
                    || $leaf_arrival($leaf) > $leaf_arrival($chosen))} {
                set choice $candidate
            }
        }
        set leaf [lindex $remaining $choice]
        set remaining [lreplace $remaining $choice $choice]
        foreach item $leaf_units($leaf) {
            lappend ordered {*}[lindex $item 1]
        }
        set current $leaf
    }
    lappend ordered {*}$last

    set previous ""
    set inst_previous ""
    foreach inst $ordered {
        set leaf [leaf_of $inst]
        if {$leaf ne $previous} {
            incr steps_after
            if {$previous ne "" && $leaf_arrival($leaf) > $leaf_arrival($previous)} {
                incr steps_later
            }
        }
        set previous $leaf
        if {$inst_previous ne ""} {
            set wire_after [expr {$wire_after + [distance $inst_previous $inst]}]
        }
        set inst_previous $inst
    }

    # Stitching
    # The chain starts from the net that feeds its first flop now, behind the port's buffer. A buffer that repair
    # put on a shift wire is left behind without a load and goes below.
    set source [[[lindex $members($index) 0] findITerm SI] getNet]
    foreach inst $ordered {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $source
        set source [output_net $inst]
    }
    set exit_net [port_net scan_out\[$index\]]
    set exit_buffer ""
    foreach iterm [$exit_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set exit_buffer [$iterm getInst]
        }
    }
    if {$exit_buffer eq "" || ![string match BUF* [[$exit_buffer getMaster] getName]]} {
        utl::error FLW 943 "scan_out\[$index\] has no output buffer."
    }
    set input [$exit_buffer findITerm A]
    $input disconnect
    $input connect $source
    set box [[lindex $ordered end] getBBox]
    $exit_buffer setLocation [$box xMin] [$box yMin]

    puts $listing "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $ordered]"
    foreach inst $ordered {
        puts $listing "  [string map {\\ {}} [$inst getName]]"
    }
}
close $listing

# Buffers without a load
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set found 1
    }
}
puts [format "scan_order: steps between clock leaves %d before, %d after (%d to a later leaf); scan wire %.0f um before, %.0f um after; %d unloaded buffers removed" \
    $steps_before $steps_after $steps_later $wire_before $wire_after $removed]
