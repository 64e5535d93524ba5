# Scan flops in place of the flops, before the macros are placed

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each flop becomes its scan twin of the same drive and output, DFFHQNx1 as SDFHx1. The twin has more pins, so
# it is a new instance under the old name with the old nets, and the test enable on scan_en. The scan inputs
# stay open until the chains are stitched after global placement.
set swapped {}
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {^DFF([HL])QN(x[0-9]+)_} [$master getName] {SDF\1\2_} twin_name]} {
        if {[string match DFF* [$master getName]]} {
            lappend kept [$inst getName]
        }
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        utl::error FLW 910 "No scan twin $twin_name for [$inst getName]."
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    dict incr swapped $twin_name
}

dict for {twin count} $swapped {
    puts "scan_swap: $count flops now $twin"
}

# Flops left out
# Only the reset synchronizers may stay: their flops have an asynchronous reset, which no scan flop has.
foreach name $kept {
    if {![string match u_*reset.stages* $name]} {
        utl::error FLW 911 "Flop $name has no scan twin."
    }
}
puts "scan_swap: [llength $kept] reset synchronizer flops left out of scan"

# Clock gates
# Their test enables must already be on scan_en, so that shift runs through every gated register.
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        if {[[$inst findITerm SE] getNet] ne $scan_enable} {
            utl::error FLW 912 "Clock gate [$inst getName] has its test enable off scan_en."
        }
        incr gates
    }
}
puts "scan_swap: $gates clock gates with their test enable on scan_en"
