# Clock wires and SRAM clock pins before the tree

# Clock wires are estimated as M5, on which the tree is routed. The platform's average clock wire has more than
# twice its resistance.
set_wire_rc -clock -layer M5

# SRAM clock pins off the clock
# The tree builder would give the macros a tree of their own, balanced only coarsely against the registers.
# Their clock pins are taken off the clock here and hung on the nearest register leaf after the tree
# (cts_finish.tcl), so that each macro is clocked with the registers around it.
set block [ord::get_db_block]
set clock_nets {}
foreach port {clk_core clk_fabric} {
    dict set clock_nets [[$block findBTerm $port] getNet] $port
}
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $clock_nets $net]} {
            lappend ::sram_clock_pins [list $iterm [dict get $clock_nets $net]]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off the clock for the tree"
