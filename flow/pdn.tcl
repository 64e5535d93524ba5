# Power grid: cell rails on M1 and M2, straps on M8 and M9, block pins on M9

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pattern
# Straps of either net every 5.4 um. M3 to M7 carry signals only, so the rails, the straps and the macros' M4
# pins are joined by via stacks alone. The M8 straps are 0.1 um wide and run midway between two rails, clear of
# the rails' stacks to M9.
set strap_pitch 10.8
set strap_width 1.0
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set rail_pitch 0.27
set m8_width 0.1
set m8_offset [expr {10.5 * $rail_pitch}]
set m8_spacing [expr {19 * $rail_pitch - $m8_width}]

# M9 offset
# The 8.36 um register files are narrower than the pitch, so the straps are shifted until every macro has a
# whole strap of each net over the span of its power pins. Strap offsets count to the strap's middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spans [list [expr {double([$box xMin]) / $dbu + 0.1}] [expr {double([$box xMax]) / $dbu - 0.1}]]
    }
}
set best_offset ""
set best_margin -1e9
for {set offset 0.0} {$offset < $strap_pitch} {set offset [expr {$offset + 0.08}]} {
    set margin 1e9
    foreach span $spans {
        lassign $span left right
        foreach shift [list 0 [expr {$strap_pitch / 2}]] {
            set start [expr {$core_x + $offset + $shift}]
            set middle [expr {ceil(($left + $strap_width / 2 - $start) / $strap_pitch) * $strap_pitch + $start}]
            set inside [expr {min($middle - $strap_width / 2 - $left, $right - $middle - $strap_width / 2)}]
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
puts [format "pdn: M9 offset %.2f um, straps at least %.2f um inside each macro's pin span" \
    $best_offset $best_margin]

# Rails and M9 straps
# pdngen builds the rails and the M8 straps as two grids over the same M9 straps. As one grid it takes every
# rail within half a micron of an M8 strap as cut off from M9 and stops (PDN-0179).
define_pdn_grid -name rails -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid rails -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $best_offset
add_pdn_connect -grid rails -layers {M1 M2}

# The generated via arrays put the V6 cuts closer than the rule deck allows, so the stacks get a cut pitch, and
# two columns of cuts, which keep the stacks narrow on the signal layers.
add_pdn_connect -grid rails -layers {M2 M9} -cut_pitch {0.08 0.08} -max_columns 2

# M8 straps
define_pdn_grid -name straps -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid straps -layer M8 -width $m8_width -spacing $m8_spacing -pitch $strap_pitch \
    -offset $m8_offset
add_pdn_stripe -grid straps -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $best_offset
add_pdn_connect -grid straps -layers {M8 M9}

# Macros
define_pdn_grid -name macros -macro -default -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.08 0.08} -max_columns 4
