# Insertion delay and skew of the clock trees, at all registers and at the port registers

# A port register is a flop or SRAM that an interface port reaches, or that reaches an interface port,
# through buffers and at most two other gates (such as the reset gate of a handshake).
# The L1 response data goes straight into the reorder buffer's SRAMs, so those count. Clock arrivals are the
# latest rising arrival at the slow corner and the earliest at the fast corner.

set block [ord::get_db_block]

proc is_register {inst} {
    expr {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]}
}

# Registers reached from a net through at most a few gates, forward or backward
proc registers_near {net direction depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {$depth > 0} {
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
                    continue
                }
                set left [expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] ? $depth : $depth - 1}]
                if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend found {*}[registers_near $next $direction $left]
                }
            }
        }
    }
    return $found
}

proc clock_pin {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] in {CLK clk}} {
            return [get_pins "[$inst getName]/[$mterm getName]"]
        }
    }
    utl::error FLW 950 "[$inst getName] has no clock pin."
}

proc arrivals {insts} {
    set late {}
    set early {}
    foreach inst [lsort -unique $insts] {
        set pin [clock_pin $inst]
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    list $late $early
}

proc spread {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $low $mean $high [expr {max($high - $mean, $mean - $low)}]
}

# Port registers by interface
set interfaces {clk_core {rf_* l1_*} clk_fabric {l2_*}}
set report [open $::env(REPORTS_DIR)/4_clock_tree.rpt w]
puts $report [format "%-10s %-14s %8s %9s %9s %9s %9s %9s %9s" clock registers count \
    "slow min" "slow mean" "slow max" "fast min" "fast mean" "fast max"]
dict for {clock patterns} $interfaces {
    set period [get_property [get_clocks $clock] period]
    set ports {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend ports $bterm
            }
        }
    }
    set port_registers {}
    foreach bterm $ports {
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
        lappend port_registers {*}[registers_near [$bterm getNet] $direction 2]
    }
    set all {}
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            lappend all $inst
        }
    }
    foreach {name insts} [list all $all port $port_registers] {
        lassign [arrivals $insts] late early
        lassign [spread $late] late_min late_mean late_max late_deviation
        lassign [spread $early] early_min early_mean early_max early_deviation
        puts $report [format "%-10s %-14s %8d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $name \
            [llength [lsort -unique $insts]] $late_min $late_mean $late_max $early_min $early_mean $early_max]
        if {$name eq "all"} {
            puts [format "report_tree: %s insertion delay %.1f to %.1f ps at the slow corner, skew %.1f ps" $clock \
                $late_min $late_max [expr {$late_max - $late_min}]]
        } else {
            set limit [expr {0.05 * $period}]
            puts [format "report_tree: %s port registers %.1f and %.1f ps from their mean at the slow and fast corner\
                (5%% of the period is %.1f ps)" $clock $late_deviation $early_deviation $limit]
        }
    }
}
close $report
