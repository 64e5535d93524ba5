# Regions of mslsu inside the outline set at the RTL freeze, sized from the netlist with scan flops counted

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc um2 {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# Region of each named instance, first match wins
# The west band holds the register-file port flops, the north band the L2 link on both clocks.
set regions {west front data back east north}
set ::region_patterns {
    west  {u_front_end.u_request_skid.* u_back_end.u_return_path.u_port.*}
    north {u_l2_link.* u_fabric_reset.*}
    front {u_front_end.* u_mask_cache.u_tags.* u_core_reset.*}
    east  {u_back_end.u_l1_request.* u_back_end.u_reorder_buffer.* u_back_end.u_store_queue.*}
    data  {u_mask_cache.*}
    back  {u_back_end.*}
}

proc region_of {name} {
    foreach {region patterns} $::region_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $region
            }
        }
    }
    return ""
}

# Named instances and their logic
# Synthesis leaves the gates without hierarchical names. Each gate joins the region of the nearest register or
# macro that it feeds, found by a breadth-first walk backwards from all of them at once, and the gates that feed
# none of these join the region of the nearest one that drives them. The west band holds port flops only, so
# its flops start no walk: the unpack logic in front of the response flops stays with the back end.
proc walk {queue direction} {
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set inst [lindex $queue $index]
        set found $::region([$inst getName])
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {$direction eq "back" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            foreach other [$net getITerms] {
                if {$direction eq "back" ? ![$other isOutputSignal] : ![$other isInputSignal]} {
                    continue
                }
                set next [$other getInst]
                if {![info exists ::region([$next getName])]} {
                    set ::region([$next getName]) $found
                    lappend queue $next
                }
            }
        }
    }
    return $queue
}

array unset ::region
set seeds {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set found [region_of $name]
    if {$found ne ""} {
        set ::region($name) $found
        if {$found ne "west"} {
            lappend seeds $inst
        }
    }
}
set labelled [walk $seeds back]
walk $labelled forward

# Cell and macro areas by region
# Every flop counts as its scan twin (DFFHQNx1 as SDFHx1), and each macro input pin as five hold buffers at
# its pin edge, which the fakerams need at every corner. Each interface port gets a buffer.
set hold_buffer [$db findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
foreach name [concat $regions shared] {
    set cells($name) 0.0
    set footprint($name) 0.0
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set found [expr {[info exists ::region($name)] ? $::region($name) : "shared"}]
    if {[$master isBlock]} {
        set width [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        set macro_area [expr {$macro_area + $width * $height}]
        set footprint($found) [expr {$footprint($found) + ($width + 2 * $halo_x) * ($height + 2 * $halo_y)}]
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
        set cells($found) [expr {$cells($found) + 5 * $inputs * [um2 $hold_buffer]}]
        continue
    }
    if {[regsub {^DFF([HL])QN(x[0-9]+)_} [$master getName] {SDF\1\2_} twin]} {
        set master [$db findMaster $twin]
    }
    set area [um2 $master]
    set cell_area [expr {$cell_area + $area}]
    set cells($found) [expr {$cells($found) + $area}]
}

# Port buffers
foreach bterm [$block getBTerms] {
    switch -glob [$bterm getName] {
        rf_* {set found west}
        l1_* {set found east}
        l2_* {set found north}
        default {continue}
    }
    set cells($found) [expr {$cells($found) + [um2 $hold_buffer]}]
}

# Gates that feed no register, macro or port are shared out by area.
set named 0.0
foreach name $regions {
    set named [expr {$named + $cells($name)}]
}
foreach name $regions {
    set cells($name) [expr {$cells($name) * (1 + $cells(shared) / $named)}]
}

# Core and die
# The outline is a setting since the RTL freeze, so only the utilization that results is reported here, beside
# the outline that this netlist would give at the starting utilization and aspect of the specification.
set core [$block getCoreArea]
set margin [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set derived_width [snap [expr {sqrt(($cell_area + $macro_area) / 0.53 / 1.5)}] $site_width]
set derived_height [snap [expr {$derived_width * 1.5}] $row_height]

puts "floorplan: cell area with scan flops [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, utilization\
    [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]%;\
    at 53% and 3:2 this netlist would give [format %.3f $derived_width] x [format %.3f $derived_height] um"

# Region sizes
# All regions are filled to one density, so that the north band and the columns below it, with the
# macros and their halos, take up the core exactly.
set total_cells 0.0
set total_footprint 0.0
foreach name $regions {
    set total_cells [expr {$total_cells + $cells($name)}]
    set total_footprint [expr {$total_footprint + $footprint($name)}]
}
set density [expr {$total_cells / ($core_width * $core_height - $total_footprint)}]
set north_height [snap [expr {$cells(north) / $density / $core_width}] $row_height]
set column_height [expr {$core_height - $north_height}]

set x $margin
set widths {}
foreach name {west front data back} {
    set width [snap [expr {($cells($name) / $density + $footprint($name)) / $column_height}] $site_width]
    dict set widths $name $width
    set x [expr {$x + $width}]
}
dict set widths east [expr {$margin + $core_width - $x}]

set ::floorplan [dict create \
    margin $margin core_width $core_width core_height $core_height \
    north_height $north_height column_height $column_height density $density widths $widths]

puts "floorplan: regions at a cell density of [format %.1f [expr {100 * $density}]]%"
puts [format "  %-6s %9s %9s %9s %9s" region cells_um2 macros_um2 width_um x_um]
set x $margin
foreach name {west front data back east} {
    set width [dict get $widths $name]
    puts [format "  %-6s %9.1f %9.1f %9.3f %9.3f" $name $cells($name) $footprint($name) $width $x]
    set x [expr {$x + $width}]
}
puts [format "  %-6s %9.1f %9.1f %9.3f %9s" north $cells(north) $footprint(north) $north_height "(height)"]
puts [format "  %-6s %9.1f" shared $cells(shared)]

foreach name {west front data back east} {
    if {[dict get $widths $name] <= 0} {
        utl::error FLW 900 "Region $name has no room left; the outline is too small for the regions."
    }
}

# Outline and regions for the later steps
set outline [open $::env(RESULTS_DIR)/floorplan.tcl w]
puts $outline "set ::floorplan {$::floorplan}"
close $outline
