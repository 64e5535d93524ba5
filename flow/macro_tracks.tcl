# Macro pins on the routing tracks

# The fakeram pins are 24 nm wide on M4, at a multiple of the M4 pitch inside the macro, and the router finds no
# access to a pin between two tracks. Macros snapped to the rows had every pin off the tracks, so each macro is
# moved by at most half a pitch, until its pins lie on the M4 tracks and under the M5 ones. The halos are far
# wider than that move.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc pattern {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    lassign [$grid getGridPattern$axis 0] origin count step
    list $origin $step
}

proc nearest_track {position origin step} {
    set offset [expr {($position - $origin) % $step}]
    expr {$offset > $step / 2 ? $step - $offset : -$offset}
}

lassign [pattern M4 Y] y_origin y_step
lassign [pattern M5 X] x_origin x_step
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin $iterm
            break
        }
    }
    set box [$pin getBBox]
    set dx [nearest_track [expr {([$box xMin] + [$box xMax]) / 2}] $x_origin $x_step]
    set dy [nearest_track [expr {([$box yMin] + [$box yMax]) / 2}] $y_origin $y_step]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
    puts [format "macro_tracks: %-60s moved %+d %+d nm" [string map {\\ {}} [$inst getName]] $dx $dy]
}
