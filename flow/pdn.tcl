# Power grid: cell rails on M1 and M2, straps on M8 and M9, block pins on M9

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pattern
# Straps of either net every 5.4 um, and every 2.7 um east of the mask-data banks. M3 to M7 carry signals only,
# so the rails, the straps and the macros' M4 pins are joined by via stacks alone. The M8 straps are 0.1 um wide
# and run midway between two rails, clear of the rails' stacks to M9.
set strap_pitch 10.8
set east_pitch 5.4
set strap_width 1.0
set rail_pitch 0.27
set m8_width 0.1
set m8_offset [expr {10.5 * $rail_pitch}]
set m8_spacing [expr {19 * $rail_pitch - $m8_width}]

# East region
# The rows beside the queue columns and east of the banks end at a macro and are fed from one side only, so their
# last cells hang on up to 8 um of 0.018 um M1 and M2 rail. The denser straps there halve that. In the bank
# channel they took routing tracks that the fill paths into the banks need.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_right [expr {double([[$block getCoreArea] xMax]) / $dbu}]
set east_x $core_x
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set east_x [expr {max($east_x, double([[$inst getBBox] xMax]) / $dbu)}]
    }
}

# M9 offsets
# The 8.36 um register files are narrower than the pitch, so the straps are shifted until every macro has a
# whole strap of each net over the span of its power pins. Strap positions count to the strap's middle.
proc best_offset {spans start pitch width} {
    set best_offset ""
    set best_margin -1e9
    for {set offset 0.0} {$offset < $pitch} {set offset [expr {$offset + 0.08}]} {
        set margin 1e9
        foreach span $spans {
            lassign $span left right
            foreach shift [list 0 [expr {$pitch / 2}]] {
                set first [expr {$start + $offset + $shift}]
                set middle [expr {ceil(($left + $width / 2 - $first) / $pitch) * $pitch + $first}]
                set inside [expr {min($middle - $width / 2 - $left, $right - $middle - $width / 2)}]
                set margin [expr {min($margin, $inside)}]
            }
        }
        if {$margin > $best_margin} {
            set best_margin $margin
            set best_offset $offset
        }
    }
    if {$best_margin < 0} {
        utl::error FLW 920 "No M9 offset puts straps of both nets over every macro."
    }
    puts [format "pdn: M9 pitch %.1f um from %.2f um, straps at least %.2f um inside each macro's pin span" \
        $pitch [expr {$start + $best_offset}] $best_margin]
    return $best_offset
}

# The west pattern is that of release 1.1, placed over every macro as before.
set spans {}
set east_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set span [list [expr {double([$box xMin]) / $dbu + 0.1}] [expr {double([$box xMax]) / $dbu - 0.1}]]
        lappend spans $span
        if {[lindex $span 0] > $east_x} {
            lappend east_spans $span
        }
    }
}
set west_offset [best_offset $spans $core_x $strap_pitch $strap_width]
set east_start [expr {$east_x + $strap_width}]
set east_offset [best_offset $east_spans $east_start $east_pitch $strap_width]

# Strap list, net and middle
# The west pattern stops a dense pattern's gap short of the first east strap.
set straps {}
set east_first [expr {$east_start + $east_offset}]
set count 0
for {set middle [expr {$core_x + $west_offset}]} {$middle < $east_first - $east_pitch / 2} \
        {set middle [expr {$middle + $strap_pitch / 2}]} {
    lappend straps [expr {$count % 2 ? "VSS" : "VDD"}] $middle
    incr count
}
set west_count $count
set count 0
for {set middle $east_first} {$middle + $strap_width / 2 < $core_right} {set middle [expr {$middle + $east_pitch / 2}]} {
    lappend straps [expr {$count % 2 ? "VSS" : "VDD"}] $middle
    incr count
}
puts [format "pdn: %d M9 straps west of %.2f um and %d east of it" $west_count $east_x $count]

# Row-end straps
# A row that ends at a macro is fed from one side only, and its last cells hang on the M1 and M2 rails. Where a
# net's nearest strap on the rows' side of such an end is over 6 um away, a strap of that net goes just inside
# the end. It keeps 2.2 um from every other strap middle, because pdngen left out, without a message, straps
# 1.5 um from another.
set row_ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {double([$box xMin]) / $dbu}]
    set right [expr {double([$box xMax]) / $dbu}]
    if {$left > $core_x + 1} {
        lappend row_ends [list [format %.3f $left] 1]
    }
    if {$right < $core_right - 1} {
        lappend row_ends [list [format %.3f $right] -1]
    }
}
set end_straps 0
foreach end [lsort -unique $row_ends] {
    lassign $end end_x inward
    foreach net {VDD VSS} {
        set nearest 1e9
        foreach {strap_net middle} $straps {
            set distance [expr {($middle - $end_x) * $inward}]
            if {$strap_net eq $net && $distance >= 0 && $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest <= 6.0} continue
        set placed 0
        for {set step 0.4} {$step <= 5.0 && !$placed} {set step [expr {$step + 0.09}]} {
            set candidate [expr {$end_x + $inward * $step}]
            set clear 1
            foreach {strap_net middle} $straps {
                if {abs($middle - $candidate) < 2.2} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend straps $net $candidate
                incr end_straps
                set placed 1
                set away [expr {$nearest < 1e9 ? [format "%.2f um" $nearest] : "none"}]
                puts [format "pdn: %s strap at %.2f um for the row end at %.2f um, nearest on that side %s" \
                    $net $candidate $end_x $away]
            }
        }
        if {!$placed} {
            utl::warn FLW 921 [format "No room for a %s strap within 5 um of the row end at %.2f um." $net $end_x]
        }
    }
}
puts "pdn: $end_straps row-end straps"

# One call a strap: with -number_of_straps 1 the pitch only has to exceed the core.
proc add_m9_straps {grid straps width core_x} {
    foreach {net middle} $straps {
        add_pdn_stripe -grid $grid -layer M9 -width $width -pitch 100 -offset [expr {$middle - $core_x}] \
            -number_of_straps 1 -nets $net
    }
}

# Rails and M9 straps
# pdngen builds the rails and the M8 straps as two grids over the same M9 straps. As one grid it takes every
# rail within half a micron of an M8 strap as cut off from M9 and stops (PDN-0179).
define_pdn_grid -name rails -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid rails -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_m9_straps rails $straps $strap_width $core_x
add_pdn_connect -grid rails -layers {M1 M2}

# The generated via arrays put the V6 cuts closer than the rule deck allows, so the stacks get a cut pitch, and
# two columns of cuts, which keep the stacks narrow on the signal layers.
add_pdn_connect -grid rails -layers {M2 M9} -cut_pitch {0.08 0.08} -max_columns 2

# M8 straps
define_pdn_grid -name straps -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid straps -layer M8 -width $m8_width -spacing $m8_spacing -pitch $strap_pitch \
    -offset $m8_offset
add_m9_straps straps $straps $strap_width $core_x
add_pdn_connect -grid straps -layers {M8 M9}

# Register files
# The drop analysis ties a macro's supply current to the middle of each of its power pins, so a stack where an M9
# strap crosses a pin off its middle leaves the rest of the 0.096 um M4 pin in series (about 15 ohm on a register
# file). M8 straps over the pins carry the current from the M9 straps to a stack in the middle of every pin. The
# SRAMs keep the stacks where the straps cross: they have 110 and 29 pins a net and far less drop, and stacks in
# their middles blocked the routes across the mask-data banks at global route. The platform's via rule gives a
# stack one V5 cut (11.8 ohm), so the other cut layers take more columns, but at most eight: the stack's M7 pad
# is then 0.59 um wide, and the rule deck allows M7 no wider than 0.64 um (twelve columns, 0.91 um, broke it).
set macro_m8_width 0.3
set master [[ord::get_db] findMaster fakeregfile_64x64]
set rows {}
foreach net {VDD VSS} {
    foreach mpin [[$master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M4"} {
                lappend rows [list [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}] $net]
            }
        }
    }
}
set rows [lsort -real -index 0 $rows]
lassign [lindex $rows 0] first first_net
set row_pitch [expr {[lindex $rows 2 0] - $first}]
puts [format "pdn: register file M4 pin rows from %.3f um, %s first, pitch %.3f um" $first $first_net $row_pitch]

define_pdn_grid -name register_files -macro -cells fakeregfile_64x64 -voltage_domains CORE
add_pdn_stripe -grid register_files -layer M8 -width $macro_m8_width -pitch $row_pitch \
    -spacing [expr {$row_pitch / 2 - $macro_m8_width}] -offset $first \
    -starts_with [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}]
add_pdn_connect -grid register_files -layers {M8 M9}
add_pdn_connect -grid register_files -layers {M4 M8} -cut_pitch {0.08 0.08} -max_columns 8

# SRAMs
define_pdn_grid -name macros -macro -default -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.08 0.08} -max_columns 4
