# SRAM clocks ahead of their registers

# The SRAM views ask for 50 ps of hold and give 218 ps from clock to read data, so the paths into a macro are
# short and the paths out of it long. Each macro's clock buffer is moved up the tree, one level at a time, to the
# lowest level at which no input of the macro misses hold by the repair's margin at the fast corner. A level is
# taken only if it improves the worst hold slack at the macro's inputs and the paths into it keep
# SRAM_SETUP_RESERVE of setup slack at the slow corner. The buffer stands beside the tree's buffer on the way
# down to the macro, so the tapped net gets one more input pin and no long wire. Placed at the tapped net's own
# driver instead, the buffer drove up to 195 ps of wire at the slow corner and came later, not earlier.

# Net above a clock net in the tree, and the buffer between them
proc tree_parent {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {![string match BUF* [[$driver getMaster] getName]]} {
                return ""
            }
            return [list [[$driver findITerm A] getNet] $driver]
        }
    }
    return ""
}

# Worst hold and setup slack at a macro's data and control inputs
proc input_slacks {inst} {
    set hold 1e9
    set setup 1e9
    foreach pin [get_pins -of_objects [get_cells [plain_name $inst]] -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $hold} {
            set hold $slack
            set ::worst_hold_pin [get_full_name $pin]
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $setup} {
            set setup $slack
        }
    }
    list $hold $setup
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# Taps from the register leaf's parent up to the root, level 1 being the one of the tree as built
set hold_target $::env(HOLD_SLACK_MARGIN)
set setup_reserve $::env(SRAM_SETUP_RESERVE)
set chosen [dict create]
foreach macro [dict keys $sram_buffer] {
    set buffer [dict get $sram_buffer $macro]
    set net [[$buffer findITerm A] getNet]
    set location [$buffer getLocation]
    dict set taps $macro [list [list 1 $net $location]]
    set level 1
    while {[set parent [tree_parent $net]] ne ""} {
        lassign $parent net driver
        incr level
        dict lappend taps $macro [list $level $net [$driver getLocation]]
    }
    dict set chosen $macro [lindex [dict get $taps $macro] 0]
    dict set done $macro 0
    dict set best_hold $macro -1e9
}

proc tap {buffer entry} {
    lassign $entry level net location
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    $buffer setLocation {*}$location
}

# Every macro one level higher per step, each step timed with all of them moved
for {set level 1} {$level <= 5} {incr level} {
    set trying 0
    foreach macro [dict keys $sram_buffer] {
        set entry [lsearch -inline -index 0 [dict get $taps $macro] $level]
        if {[dict get $done $macro] || $entry eq ""} {
            continue
        }
        tap [dict get $sram_buffer $macro] $entry
        incr trying
    }
    if {$trying == 0} {
        break
    }
    estimate_parasitics -placement
    foreach macro [dict keys $sram_buffer] {
        set entry [lsearch -inline -index 0 [dict get $taps $macro] $level]
        if {[dict get $done $macro] || $entry eq ""} {
            continue
        }
        set buffer [dict get $sram_buffer $macro]
        lassign [input_slacks [dict get $sram_inst $macro]] hold setup
        set arrival [get_property [get_pins [plain_name $buffer]/Y] arrival_max_rise]
        puts [format "sram_clock: %s level %d arrival %.1f hold %.1f setup %.1f (%s)" $macro $level $arrival $hold $setup $::worst_hold_pin]
        if {$level > 1 && $setup < $setup_reserve} {
            dict set done $macro 1
        } elseif {$level == 1 || $hold > [dict get $best_hold $macro]} {
            dict set chosen $macro $entry
            dict set best_hold $macro $hold
            if {$hold >= $hold_target} {
                dict set done $macro 1
            }
        }
    }
}
# Chosen taps
foreach macro [dict keys $sram_buffer] {
    tap [dict get $sram_buffer $macro] [dict get $chosen $macro]
    puts "sram_clock: $macro clocked from tree level [lindex [dict get $chosen $macro] 0] above its register leaf"
}
estimate_parasitics -placement
