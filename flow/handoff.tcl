# Hand-off views of the routed block at one corner

# Each corner is written in a session of its own. With several corners loaded, every view got the slow
# corner's clock-to-output, which would hide hold misses at the parent.
set corner $::env(HANDOFF_CORNER)
set platform $::env(PLATFORM_DIR)
set out $::env(HANDOFF_DIR)

# Layout and libraries
read_db $::env(ROUTED_ODB)
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT SLVT} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
            read_liberty $lib
        }
    }
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_spef $::env(ROUTED_SPEF)

# Constraints without the port drivers
# The driving cell of the constraints is counted into every arc of a timing model, which made the parent read
# hold 23 ps better than flat timing did. The parent drives the ports with its own cells.
set ::clock_tree_built 1
set sdc [open $::env(HANDOFF_SDC)]
set lines {}
foreach line [split [read $sdc] \n] {
    if {![string match "set_driving_cell *" $line]} {
        lappend lines $line
    }
}
close $sdc
file mkdir $out/views
set view_sdc $out/views/$corner.sdc
set file [open $view_sdc w]
puts $file [join $lines \n]
close $file
source $view_sdc

# Timing view
write_timing_model -library_name mslsu_$corner $out/mslsu_$corner.lib

# Abstract, once
if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $out/mslsu.lef
}
