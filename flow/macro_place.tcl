# Macros and the register-file port band, from the regions of floorplan.tcl

source $::env(RESULTS_DIR)/floorplan.tcl

# The procs below share these, and the flow sources this file inside a proc, hence the global names.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set ::site_width [expr {double([$site getWidth]) / $::dbu}]
set ::row_height [expr {double([$site getHeight]) / $::dbu}]
set ::halo_x $::env(MACRO_ROWS_HALO_X)
set ::halo_y $::env(MACRO_ROWS_HALO_Y)
set ::hold_buffer [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set core [$block getCoreArea]
set ::core_x [expr {double([$core xMin]) / $::dbu}]
set ::core_y [expr {double([$core yMin]) / $::dbu}]

# Macros of one master whose names, without the escapes of the netlist, match a pattern, in name order
proc macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
            lappend found $inst
        }
    }
    if {$found eq ""} {
        utl::error FLW 901 "No $master matches $pattern."
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Region edges, west to east
set x $::core_x
foreach name {west front data back east} {
    set left($name) $x
    set x [expr {$x + [dict get $::floorplan widths $name]}]
}
set right(east) $x
set column_middle [expr {$::core_y + [dict get $::floorplan column_height] / 2}]

# Hold buffer room at the pin edge
# The fakeram pins are all on one edge, on M4, and each input needs about five hold buffers. A strip beside
# that edge is kept half free for them, as wide as those buffers take at half density.
set ::reserve_density 50
proc hold_strip {inst} {
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    lassign [size_of $inst] width height
    set area [expr {5 * $inputs * double([$::hold_buffer getWidth]) * [$::hold_buffer getHeight] / $::dbu / $::dbu}]
    set strip [expr {$area / $height / (1 - $::reserve_density / 100.0)}]
    expr {ceil($strip / $::site_width) * $::site_width}
}

# The location is snapped to the rows and sites, counted from the core's corner.
proc place {inst x y orientation} {
    set x [expr {$::core_x + round(($x - $::core_x) / $::site_width) * $::site_width}]
    set y [expr {$::core_y + round(($y - $::core_y) / $::row_height) * $::row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM

    # The placer may shift a mirrored macro to bring its pins onto the tracks.
    set box [$inst getBBox]
    set x [expr {double([$box xMin]) / $::dbu}]
    set y [expr {double([$box yMin]) / $::dbu}]
    lassign [size_of $inst] width height
    puts [format "macro_place: %-56s %-3s x %8.3f y %8.3f (%s)" [string map {\\ {}} [$inst getName]] $orientation $x $y \
        [[$inst getMaster] getName]]

    # Keep-out, and the hold buffer strip on the pin side: west in R0, east in MY
    set h [expr {round($::halo_x * $::dbu)}]
    set v [expr {round($::halo_y * $::dbu)}]
    odb::dbBox_create $inst $h $v $h $v
    set strip [hold_strip $inst]
    set y1 [expr {$y - $::halo_y}]
    set y2 [expr {$y + $height + $::halo_y}]
    if {$orientation eq "R0"} {
        set x2 [expr {$x - $::halo_x}]
        set x1 [expr {$x2 - $strip}]
    } else {
        set x1 [expr {$x + $width + $::halo_x}]
        set x2 [expr {$x1 + $strip}]
    }
    create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $::reserve_density
    return [list $x [expr {$x + $width}]]
}

# Tag macros
# They stand at the west side of the front end with their pins east, so that the tag compare has the rest of
# the front end's width between their pins and the data block.
set tags [macros fakeram7_128x64 u_mask_cache.u_tags.*]
lassign [size_of [lindex $tags 0]] width height
set y [expr {$column_middle - [llength $tags] * ($height + 2 * $::halo_y) / 2 + $::halo_y}]
foreach inst $tags {
    place $inst [expr {$left(front) + $::halo_x}] $y MY
    set y [expr {$y + $height + 2 * $::halo_y}]
}

# Mask data banks
# Bank 0 above bank 1. Low halves on the west with their pins east, high halves on the east with their pins
# west, so that both face the channel that holds D4, R5 and the write buffer.
foreach bank {0 1} {
    set low [macros fakeram_256x128 u_mask_cache.g_bank?$bank?.u_bank.u_low.*]
    set high [macros fakeram_256x128 u_mask_cache.g_bank?$bank?.u_bank.u_high.*]
    lassign [size_of $low] width height
    if {$bank == 0} {
        set y [expr {$column_middle + $::halo_y}]
    } else {
        set y [expr {$column_middle - $::halo_y - $height}]
    }
    lassign [place $low [expr {$left(data) + $::halo_x}] $y MY] low_left low_right
    lassign [place $high [expr {$left(back) - $::halo_x - $width}] $y R0] high_left high_right
}
set channel [expr {$high_left - $low_right}]
puts [format "macro_place: data channel %.3f um between the low and high halves" $channel]

# Store-data queue and reorder buffer
# Two columns back to back in the middle of the height: the store-data queue with its pins west, toward the
# back end, and the reorder buffer with its pins east, toward the L1 port flops. The L1 request queue fills
# the region above and below them.
set queue [macros fakeregfile_64x64 u_back_end.u_store_queue.*]
set reorder [macros fakeregfile_64x64 u_back_end.u_reorder_buffer.*]
lassign [size_of [lindex $queue 0]] width height
set queue_x [expr {$left(east) + $::halo_x + [hold_strip [lindex $queue 0]]}]
set reorder_x [expr {$queue_x + $width + 2 * $::halo_x}]
set column [expr {[llength $queue] * ($height + 2 * $::halo_y) - 2 * $::halo_y}]
set y [expr {$column_middle - $column / 2}]
foreach store $queue load $reorder {
    place $store $queue_x $y R0
    lassign [place $load $reorder_x $y MY] load_left load_right
    set y [expr {$y + $height + 2 * $::halo_y}]
}
puts [format "macro_place: %.3f um east of the reorder buffer for its hold buffers, the L1 queue and port flops" \
    [expr {$right(east) - $load_right}]]

# Register-file port band
# The interface leaves about a third of a cycle inside the block, so the port flops of the register-file
# interface are kept in the west band, each near its pin. Global placement otherwise pulls the request data
# flops up to 110 um east toward the store converters.
set band [odb::dbRegion_create $block rf_port_band]
odb::dbBox_create $band [expr {round($left(west) * $::dbu)}] [$core yMin] \
    [expr {round($left(front) * $::dbu)}] [$core yMax]
set flops [odb::dbGroup_create $band rf_port_flops]
set members 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match SDF* [[$inst getMaster] getName]] && ([string match u_front_end.u_request_skid.* $name] || \
        [string match u_back_end.u_return_path.u_port.* $name])} {
        $flops addInst $inst
        incr members
    }
}
puts [format "macro_place: %d register-file port flops in the west band, %.3f um wide" $members \
    [dict get $::floorplan widths west]]

# Fabric band
# Every register on clk_fabric is kept in the north band east of the west band, beside the L2 pins and the scan
# pins of the fabric chains. Left free, global placement spread the response FIFO and the fabric side down to
# 200 um from those pins, and the fabric clock tree with them.
set north_bottom [expr {[$core yMax] - round([dict get $::floorplan north_height] * $::dbu)}]
set band [odb::dbRegion_create $block fabric_band]
odb::dbBox_create $band [expr {round($left(front) * $::dbu)}] $north_bottom [$core xMax] [$core yMax]
set flops [odb::dbGroup_create $band fabric_flops]
set members 0
foreach register [all_registers -clock clk_fabric] {
    $flops addInst [sta::sta_to_db_inst $register]
    incr members
}
puts [format "macro_place: %d clk_fabric registers in the north band, %.3f um high" $members \
    [dict get $::floorplan north_height]]
