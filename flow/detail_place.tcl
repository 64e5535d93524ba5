# Hold buffer room before legalization

# The half-density strips at the macro pin edges have kept global placement and repair off the macro inputs.
# The detailed placer counts the taps and end caps under them as misplaced, so they are removed here. The room
# that they kept stays free for the hold buffers.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "detail_place: $removed hold buffer strips removed"

# Input port buffers
# Placement buffers the input ports, but it left rst_core_n, which now reaches only the clear pins of its
# reset synchronizer, without one, and sign-off wants a buffer at every port that switches. Each input
# port whose net still reaches a cell other than a buffer gets one next to its pin, kept from later repair.
set port_buffer BUFx2_ASAP7_75t_L
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || \
        [$bterm getName] in $clock_ports} {
        continue
    }
    set unbuffered 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set unbuffered 1
        }
    }
    if {!$unbuffered} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
        -buffer_name ${name}_port -net_name ${name}_port]
    set_dont_touch $buffer
    incr added
    puts "detail_place: input buffer on [$bterm getName]"
}
puts "detail_place: $added input ports buffered"
