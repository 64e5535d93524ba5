# mslsu synthesis, run from the repository root by tools/flow.mk

set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
set libs $platform/lib/NLDM
file mkdir $out

# Cell libraries, slow corner
# The first file read sets the units, so the cell libraries (ps, fF) come before the macros (ns, pF).
foreach vt $::env(SYNTH_VT) {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

# The port driver named by the constraints is an RVT buffer, read for the constraints alone.
read_liberty [glob $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]

# SRAM macros
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} {
    read_liberty $libs/$macro.lib
}

# Wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
    set tag [string map {VT ""} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells left out
# Every flip-flop must have a scan twin with the same output (DFFHQN to SDFH, DFFLQN to SDFL), so the Q-output
# flops and the latches are barred. Scan flops are swapped in after the floorplan. The thin cells are barred by
# the platform to ease congestion.
# The full adder comes in one weak size only. Placed, a chain of them in the tile index carry-save rows drove
# 11 fF of wire at each carry with slews of 250 ps and missed clk_core by 195 ps, so sums are built of majority
# and XOR gates, which come in stronger sizes.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL* *_ASAP7_75t_R FAx1_ASAP7*}

# Design rules
# Registers keep their names and polarity so that the sign-off checks pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $::env(SYNTH_THREADS)

# Design
read_rtl -top mslsu {*}$::env(RTL_FILES)
link_design mslsu

# Clock gates stay, also those whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Margin for placement
# Synthesis fills every path up to the period by its own estimate of the wires, and the first placement then
# missed clk_core by 65 ps on a path that the estimate had met. Paths are therefore built as if 5% slower, which
# keeps about 55 ps of each period for placement. The derate stays in this estimate and never reaches the
# constraints of the layout.
set_layout_estimate -figures {derate 0.05}

synthesize -stages $out/stages

# Results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/mslsu.v
