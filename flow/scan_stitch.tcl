# Scan chains stitched by location after global placement, and the scan enable tree

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

# Chains 0 to 13 are clocked by clk_core and 14 and 15 by clk_fabric, as the constraints say.
set chain_clocks {clk_core {0 13} clk_fabric {14 15}}

proc plain {name} {
    string map {\\ {}} $name
}

# New nets and buffers get names without brackets, which the parasitics file would read as bus bits
proc flat {name} {
    string map {\\ {} [ _ ] _} $name
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            utl::error FLW 930 "Clock of [plain [[$iterm getInst] getName]] passes $master, which may turn its edge."
        }
    }
    utl::error FLW 931 "No clock port drives [plain [[$iterm getInst] getName]]."
}

# Scan flops by clock
# A synchronizer's first stage joins the chain right before its own second stage, so no chain ends on it and
# its output reaches no other flop in shift.
array set flops {}
array set ::first_stage {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set name [plain [$inst getName]]
    if {[string match *_sync.meta\\\[* $name]} {
        regsub {_sync\.meta\[} $name {_sync.q[} second
        set ::first_stage($second) $inst
        continue
    }
    lappend flops([clock_port [$inst findITerm CLK]]) $inst
}

# Units of one or two flops with the place of the last one
proc units {insts} {
    set units {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set name [plain [$inst getName]]
        if {[info exists ::first_stage($name)]} {
            lappend units [list $x $y [list $::first_stage($name) $inst]]
            unset ::first_stage($name)
        } else {
            lappend units [list $x $y [list $inst]]
        }
    }
    return $units
}

proc count {units} {
    set total 0
    foreach unit $units {
        incr total [llength [lindex $unit 2]]
    }
    return $total
}

# Units cut into groups of equal flop count along one coordinate
proc cut {units groups axis} {
    set units [lsort -real -index $axis $units]
    set total [count $units]
    set result {}
    set group {}
    set done 0
    set index 1
    foreach unit $units {
        lappend group $unit
        incr done [llength [lindex $unit 2]]
        if {$index < $groups && $done >= $index * $total / double($groups)} {
            lappend result $group
            set group {}
            incr index
        }
    }
    lappend result $group
    return $result
}

# A serpentine through the units in ascending order along one axis, in bands about as thick as the units stand
# apart, crossing each band in turn one way and the other
proc serpentine {units along} {
    set across [expr {1 - $along}]
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set start [tcl::mathfunc::min {*}[lmap unit $units {lindex $unit $along}]]
    set band [expr {max(0.27, sqrt($width * $height / [llength $units]))}]
    set keyed {}
    foreach unit $units {
        set slice [expr {int(([lindex $unit $along] - $start) / $band)}]
        set position [lindex $unit $across]
        lappend keyed [list $slice [expr {$slice % 2 ? -$position : $position}] $unit]
    }
    # Position first, then band, so that the stable second sort keeps each band's order
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}
}

# Pin centres
proc pin_place {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Position in a list of units of the one whose first or last flop lies nearest a point
proc nearest {units point end} {
    set best -1
    set shortest 0.0
    set index 0
    foreach unit $units {
        set length [distance [centre [lindex $unit 2 $end]] $point]
        if {$best < 0 || $length < $shortest} {
            set best $index
            set shortest $length
        }
        incr index
    }
    return $best
}

# Chains
# Each clock's flops are cut into strips of equal count across the width of the core, one a chain, and the strips
# go to the chains in the order of their pins along the edge. A chain starts at the flop nearest its scan_in pin,
# runs out along one half of the strip and back along the other, and ends at the flop nearest its scan_out pin.
# The scan ports are timed in functional mode as well, against the register-file budget, so these wires must
# stay short.
set chains {}
dict for {clock range} $chain_clocks {
    lassign $range low high
    if {![info exists flops($clock)]} {
        utl::error FLW 932 "No scan flop is clocked by $clock."
    }
    set strips [cut [units $flops($clock)] [expr {$high - $low + 1}] 0]
    set by_pins {}
    for {set index $low} {$index <= $high} {incr index} {
        set x [expr {([lindex [pin_place scan_in\[$index\]] 0] + [lindex [pin_place scan_out\[$index\]] 0]) / 2}]
        lappend by_pins [list $index $x]
    }
    foreach strip $strips item [lsort -real -index 1 $by_pins] {
        set index [lindex $item 0]
        set entry [pin_place scan_in\[$index\]]
        set exit [pin_place scan_out\[$index\]]

        # Ends first, then the rest of the strip between them
        set position [nearest $strip $entry 0]
        set first [lindex $strip $position]
        set strip [lreplace $strip $position $position]
        set position [nearest $strip $exit end]
        set last [lindex $strip $position]
        set strip [lreplace $strip $position $position]

        set xs [lmap unit $strip {lindex $unit 0}]
        set ys [lmap unit $strip {lindex $unit 1}]
        set along [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >= \
            [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 1 : 0}]
        set across [expr {1 - $along}]
        set values [lmap unit $strip {lindex $unit $along}]
        lassign [cut $strip 2 $across] out back

        # The half beside the first flop leads away from the pins, the other comes back.
        set middle [expr {([lindex $out end $across] + [lindex $back 0 $across]) / 2}]
        if {[lindex $first $across] >= $middle} {
            lassign [list $back $out] out back
        }
        set out [serpentine $out $along]
        set back [serpentine $back $along]
        set pin [lindex $entry $along]
        if {abs($pin - [tcl::mathfunc::min {*}$values]) <= abs($pin - [tcl::mathfunc::max {*}$values])} {
            set order [concat [list $first] $out [lreverse $back] [list $last]]
        } else {
            set order [concat [list $first] [lreverse $out] $back [list $last]]
        }
        set members {}
        foreach unit $order {
            lappend members {*}[lindex $unit 2]
        }
        dict set chains $index [list $clock $members]
        puts [format "scan_stitch: chain %d from %.1f um after scan_in\[%d\] to %.1f um before scan_out\[%d\]" $index \
            [distance $entry [centre [lindex $members 0]]] $index [distance $exit [centre [lindex $members end]]] $index]
    }
    unset flops($clock)
}
set ordered {}
foreach index [lsort -integer [dict keys $chains]] {
    dict set ordered $index [dict get $chains $index]
}
set chains $ordered
foreach clock [array names flops] {
    utl::error FLW 933 "[llength $flops($clock)] scan flops are clocked by $clock, which has no chain."
}
if {[array size ::first_stage] > 0} {
    utl::error FLW 934 "Synchronizer first stages without a second stage: [array names ::first_stage]"
}

# Port nets
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Tie cells left without a load go, with their net.
proc remove_unloaded_tie {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] || ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
        incr ::removed_ties
    }
    odb::dbNet_destroy $net
}
set ::removed_ties 0

# Each scan output is driven through its own buffer at the chain's end, which drives the wire to the pin. The
# netlist ties the outputs low, through buffers or, once the floorplan has removed those, directly. A buffer is
# taken over, and a missing one is added.
regsub {^BUFx2} [lindex $::env(HOLD_BUF_CELL) 0] BUFx4 strong_buffer
set ::buffer_master [[ord::get_db] findMaster $strong_buffer]
proc output_buffer {port} {
    set net [port_net $port]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    set bterm [[ord::get_db_block] findBTerm $port]
    $bterm disconnect
    remove_unloaded_tie $net
    set net [odb::dbNet_create [ord::get_db_block] "[flat $port]_scan"]
    $bterm connect $net
    set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master "[flat $port]_buffer"]
    [$buffer findITerm Y] connect $net
    return [$buffer findITerm A]
}

# Stitching
# The scan flops have only an inverted output (SDFH), so each stage inverts the shifted data.
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# chain clock scan_in scan_out flops, then the flops from scan_in to scan_out; each flop inverts"
dict for {index chain} $chains {
    lassign $chain clock members
    set source [port_net scan_in\[$index\]]
    foreach inst $members {
        [$inst findITerm SI] connect $source
        set output [$inst findITerm QN]
        set source [$output getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "[flat [$inst getName]]_scan"]
            $output connect $source
        }
    }
    set input [output_buffer scan_out\[$index\]]
    set tied [$input getNet]
    $input disconnect
    $input connect $source
    if {$tied ne "NULL"} {
        remove_unloaded_tie $tied
    }
    lassign [centre [lindex $members end]] x y
    [$input getInst] setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    [$input getInst] setPlacementStatus PLACED

    puts $listing "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $members]"
    foreach inst $members {
        puts $listing "  [plain [$inst getName]]"
    }
    dict lappend lengths $clock [llength $members]
}
close $listing
puts "scan_stitch: $::removed_ties tie cells of the scan outputs removed"

dict for {clock counts} $lengths {
    set shortest [tcl::mathfunc::min {*}$counts]
    set longest [tcl::mathfunc::max {*}$counts]
    puts [format "scan_stitch: %s %d chains of %d to %d flops, %.1f%% apart" $clock [llength $counts] \
        $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
}

# Scan enable tree
# The enable is a constant in both modes' constraints, so timing repair may leave its net unbuffered. Where more
# than 24 loads are left on the port's net, they are cut into groups of at most 24 near each other, each driven
# by a buffer at the group's middle, and so on up to the port.
set enable_master $::buffer_master
set ::enable_fanout 24

proc bisect {items} {
    if {[llength $items] <= $::enable_fanout} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set items [lsort -real -index $axis $items]
    set half [expr {[llength $items] / 2}]
    concat [bisect [lrange $items 0 [expr {$half - 1}]]] [bisect [lrange $items $half end]]
}

set enable_net [port_net scan_en]
set loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[centre [$iterm getInst]]]
    }
}
set level 0
set buffers 0
while {[llength $loads] > $::enable_fanout} {
    set drivers {}
    foreach group [bisect $loads] {
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
        set name "scan_en_buffer_${level}_$buffers"
        set buffer [odb::dbInst_create $block $enable_master $name]
        $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "scan_en_${level}_$buffers"]
        [$buffer findITerm Y] connect $net
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $enable_net
        lappend drivers [list [$buffer findITerm A] $x $y]
        incr buffers
    }
    set loads $drivers
    incr level
}
puts "scan_stitch: scan enable tree of $buffers buffers in $level levels, [llength $loads] at the port"

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
