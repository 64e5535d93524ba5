# Scan chains in clock leaf order, after the tree

# Placement stitched each chain by location, before any clock leaf existed. Neighbours in a chain then sit on
# different leaves, often behind different clock gates, whose arrivals differ by up to 40 ps at the fast corner,
# so hold repair buffered most shift paths (19,436 buffers on 14,189 endpoints). Each chain keeps its flops and
# its ends, but takes them leaf by leaf, each leaf at the mean of its places along the old order, so only the
# steps between leaves need hold repair.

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

set listing [open $::env(RESULTS_DIR)/4_scan_chains.txt w]
puts $listing $header
set steps_before 0
set steps_after 0
foreach index $indices {
    set clock $clock_of($index)
    set units [units $members($index)]

    # Leaf keys: the mean place of each leaf's units, the ends' leaves first and last
    array unset places
    set position 0
    foreach unit $units {
        lappend places([leaf_of [lindex $unit end]]) $position
        incr position
    }
    array unset key
    foreach leaf [array names places] {
        set key($leaf) [expr {double([tcl::mathop::+ {*}$places($leaf)]) / [llength $places($leaf)]}]
    }
    set key([leaf_of [lindex $units 0 end]]) -1.0
    set key([leaf_of [lindex $units end end]]) [expr {double([llength $units])}]

    set keyed {}
    set previous ""
    foreach unit $units {
        set leaf [leaf_of [lindex $unit end]]
        if {$leaf ne $previous} {
            incr steps_before
        }
        set previous $leaf
        lappend keyed [list $key($leaf) $leaf $unit]
    }
    set ordered {}
    set previous ""
    foreach item [lsort -real -index 0 $keyed] {
        lassign $item - leaf unit
        if {$leaf ne $previous} {
            incr steps_after
        }
        set previous $leaf
        lappend ordered {*}$unit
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
puts "scan_order: steps between clock leaves $steps_before before, $steps_after after; $removed unloaded buffers removed"
