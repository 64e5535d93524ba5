Release 1.1: the record run and the release run
===============================================

Release 1.1 is the layout of ``runs/hold-1.rst`` (attempt 11): hold repair with the kit's delay cells, the SRAM
clocks moved up the tree where that mends hold, and the scan chains ordered by clock arrival. The RTL, the
constraints, the testbench, the outline and the hold margin are those of release 1.0.

Record run
----------

Run record-1.1 rebuilt the layout in the working tree from commit e538170 (routed DEF byte for byte that of
attempt 11, SHA-256 7ce0f56b...) and ran the checks whose figures had moved, with ``--record``::

    signoff run signoff/mslsu.toml --only lock,bench,size,placement,routing,power,ir,slack,corners,parasitics,
        clocks,electrical,sdc,constrained,exceptions,goals,record --record --out build/signoff/record
    SIGNOFF PARTIAL mslsu (not signed off): 16 passed; not applicable: record; not run: design, coverage,
        mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, drc, lvs, rebuilt,
        levels, faults

A whole run with ``--record`` takes about two hours, and the release run below had to follow it within the
session, so the record run left out the checks that record no figure. Those ran in the release run. The
figures of ``runs/signoff.csv`` that moved, and why:

======================= ============ ============ =================================================================
figure                  release 1.0  release 1.1  cause
======================= ============ ============ =================================================================
``cell_area_um2``       19,521.2     19,125.2     5,018 fewer hold-repair cells, most of the rest smaller HB cells
``setup_slack_ns``      0.036395     0.039542     the last hold pass keeps 30 ps of setup slack (attempt 11)
``hold_slack_ns``       0.006064     0.009407     a different worst end, a scan step, over the same 15 ps margin
``power_mw``            97.4452      97.2732      the hold-repair cells drew 0.35 mW and now draw 0.19 mW
``wire_length_um``      1,305,120    1,317,090    the scan order by clock arrival, 8% more scan wire
======================= ============ ============ =================================================================

The other 17 figures are unchanged.

SRAM paths
----------

``flow/report_final.tcl`` now writes the worst setup slack into and out of each macro at the slow corner. Against
release 1.0 (measured on its routed database with the same queries), the macros that moved up the tree lost setup
slack on the way in and gained it on the way out. The level is the number of tree levels that each moved:

=========================== ======== =================== ===================
macro                       level    setup in (ps)       setup out (ps)
=========================== ======== =================== ===================
reorder buffer 0 to 3       +1       177 to 208 -> 127   426 to 572 -> 489
                                     to 163              to 620
store queue 0               +2       156 -> 179          691 -> 810
store queue 1 to 3          +1       124 to 191 -> 148   676 to 691 -> 716
                                     to 169              to 737
tags 0                      +1       133 -> 111          184 -> 258
tags 1                      0        140 -> 98           202 -> 183
mask data (four)            0        88 to 97 -> 32 to   580 to 699 -> 554
                                     57                  to 702
=========================== ======== =================== ===================

In release 1.0 the reorder buffer and store queue had 2.4 to 5.5 times more setup slack on the way out than on the
way in, so they had slack to lend. The mask-data macros stayed, and their inputs lost slack to the HB cells at their write data,
which carry the block's worst setup path (+39.5 ps, from ``u_mask_cache.u_miss_handler.set[2]`` to
``wd_in[80]`` of bank 1's low macro).

Release run
-----------

``make signoff THREADS=4 SIGNOFF_ARGS=--release`` and then ``make handoff THREADS=4`` ran in a clone of the
release commit 1678aa0 with an empty work folder. The clone was made at commit e538170, whose build inputs are
those of 1678aa0, and built there through the GDS and the project's own checks (``make final doc/layout.png
check-vt check-memory-map check-final reset-x``, 16 minutes). It was then fast-forwarded to 1678aa0, which adds
the record, the pending rows and documents, so ``make signoff`` redid no stage and went on to the scan shift
simulation and the sign-off, which could then start as soon as the record was committed. The routed DEF
is byte for byte that of the record run and of attempt 11 (SHA-256 7ce0f56b...)::

    SIGNOFF PASS mslsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    hold_repair_count: FAIL, 9098 hold-repair cells, above 5000
    make signoff rc=2
    hand-off views: pass
    check_abstract: 48 figures agree
    make handoff rc=0

``make signoff`` took 116 minutes (02:24 to 04:20). The record check compared all 22 figures of ``runs/signoff.csv``
and found each unchanged. ``make signoff`` exits 2 because the hold-repair count, which it runs after the
sign-off, misses its bound of 5,000. That miss and the routed cell count stand in ``signoff/pending`` as project
rows, under which the release bars still gave SIGNOFF PASS.

========================= ==================================================================
step                      result
========================= ==================================================================
synthesis                 99,984 standard cells and 14 macros, 13.90% SLVT (unchanged)
routed netlist            120,242 cells, 10.70% SLVT, 14 macros, none withdrawn (memory map
                          check on both netlists: PASS)
hold-repair cells         9,098: 3,025 SRAM inputs, 2,449 scan steps, 1,153 ports, 2,471 other
four-state reset          pass, and the eight two-state seeds
scan shift                16 chains, 25,147 flops read by name 17 times, 0 wrong, SCAN PASS
========================= ==================================================================

Setup is +39.5 ps (``func``, SS, from ``u_mask_cache.u_miss_handler.set[2]`` to bank 1's low macro) and
+453.2 ps (``scan_shift``), hold +9.4 ps (FF, a scan shift step), output hold +41.1 ps (``rf_rsp_data[158]``).
The port registers are within 17.7 ps (``clk_core``) and 10.9 ps (``clk_fabric``) of their mean at the slow
corner, the clock slew is 39.8 ps at the typical corner, the IR drop 2.50% on VDD and 2.28% on VSS, and the
power 97.27 mW (macros 79.48, clock 5.38, registers 10.01, other logic 2.40). Coverage is 99.5% of lines and
98.6% of branches, and mutants 26 of 30 and 18 of 20, as in release 1.0. The electrical check, which holds every
cell to its Liberty limits of slew and capacitance, passed with the HB cells in place.

The hand-off check found 2,381 pins in the netlist, the LEF and each model, with mean clock-to-output 292.8,
372.2 and 512.6 ps at FF, TT and SS. The model comparison agreed on all 48 figures, the largest difference being
+0.44 ps (TT, latest clock to output of ``l1_rsp_ready``), and 0.73 ps over every port.

Not checked
-----------

The record run left out design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, macros, grid, drc
and lvs, which record no figure. The release run ran them. Sign-off does not judge antennas (the kit has no
rules) or the DRC deck outside its sampled windows, and it treats the SRAMs as black boxes with typical-only
views, so every macro path, the power and the IR drop are estimates.
