# Routed block with the libraries of one corner and its parasitics

read_db $::env(ROUTED_ODB)
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT SLVT} {
        foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_$::env(HANDOFF_CORNER)_nldm_*.lib*] {
            read_liberty $lib
        }
    }
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
read_spef $::env(ROUTED_SPEF)
