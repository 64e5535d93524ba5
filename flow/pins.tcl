# Pin sides
# Register-file interface on the west long edge, L1 on the east and the L2 link on the north, each over its
# whole edge. Clocks, resets and test pins sit in the middle of the south edge, but for the scan pins of the
# fabric chains. place_pins puts the west and east pins on M4 and M6 and the north and south ones on M5 and M7.

proc port_names {pattern {direction ""}} {
    if {$direction eq ""} {
        set ports [get_ports $pattern]
    } else {
        set ports [get_ports -filter "direction == $direction" $pattern]
    }
    lmap port $ports {get_name $port}
}

proc except {names excluded} {
    set kept {}
    foreach name $names {
        if {$name ni $excluded} {
            lappend kept $name
        }
    }
    return $kept
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_bottom [expr {[$die yMin] / double($dbu)}]

# Handshake outputs
# Every ready and valid output is gated by its domain's reset, which comes in at the south edge and must reach
# them within one fabric period. Those of the register-file and L1 interfaces, whose output budgets leave the
# least of it, sit at the south end of their edges.
set handshake_span 20.0
set gated [port_names {rf_*_ready rf_*_valid l1_*_ready l1_*_valid} output]
set south_end $die_bottom-[expr {$die_bottom + $handshake_span}]
set_io_pin_constraint -region left:$south_end -pin_names [port_names {rf_*_ready rf_*_valid} output]
set_io_pin_constraint -region right:$south_end -pin_names [port_names {l1_*_ready l1_*_valid} output]

# Interfaces
set_io_pin_constraint -region left:* -pin_names [except [port_names rf_*] $gated]
set_io_pin_constraint -region right:* -pin_names [except [port_names l1_*] $gated]
set_io_pin_constraint -region top:* -pin_names [port_names l2_*]

# Scan pins of each clock in chain order
proc scan_pins {chains} {
    set names {}
    foreach index $chains {
        lappend names scan_in\[$index\] scan_out\[$index\]
    }
    return $names
}
set core_scan [scan_pins {0 1 2 3 4 5 6 7 8 9 10 11 12 13}]
set fabric_scan [scan_pins {14 15}]

# Clocks, resets and test
set test_span 20.0
set_io_pin_constraint \
    -region bottom:[expr {$die_middle - $test_span}]-[expr {$die_middle + $test_span}] \
    -pin_names [except [port_names {clk_* rst_* test_mode scan_*}] $fabric_scan]
set_io_pin_constraint -group -order -pin_names $core_scan

# Fabric scan pins
# In functional mode a scan port keeps 1000 - 765 - 30 = 205 ps of the fabric period inside the block, less than
# the wire from the south edge to the fabric flops in the north band takes. The two fabric chains therefore have
# their pins in the middle of the north edge, beside those flops.
set fabric_span 10.0
set_io_pin_constraint \
    -region top:[expr {$die_middle - $fabric_span}]-[expr {$die_middle + $fabric_span}] \
    -pin_names $fabric_scan
set_io_pin_constraint -group -order -pin_names $fabric_scan
