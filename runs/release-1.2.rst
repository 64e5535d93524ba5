Release 1.2: the record runs and the release run
================================================

Release 1.2 is the layout of ``runs/grid-1.rst``, attempt 6: the register files' power pins fed by M8 straps and
a stack of at most eight cut columns in the middle of each pin, M9 straps of each net every 5.4 um east of the
mask-data banks, and the setup ECO on the routed database. The RTL, the constraints, the testbench, the outline
and the hold margin are those of release 1.1. Attempt 5, the same grid with stacks of twelve columns, had its
record runs and a first release run, which failed on the rule deck's M7 width rule.

Record runs of attempt 5
------------------------

Run record-1.2 rebuilt the layout in the working tree from commit 9378dfc (routed DEF byte for byte that of
attempt 5 after the first version of the ECO, SHA-256 99242e03...) and ran the checks whose figures could
move, with ``--record``::

    signoff run signoff/mslsu.toml --only lock,size,placement,bench,parasitics,electrical,slack,corners,power,ir,
        routing,goals,record --record -j 4 --out build/signoff/record
    SIGNOFF PARTIAL mslsu (not signed off): 12 passed; not applicable: record; not run: design, coverage,
        mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, drc, lvs, clocks, sdc,
        constrained, exceptions, rebuilt, levels, faults
    ir: VDD 1.16% (8.12 mV), VSS 1.11% (7.80 mV)

Its setup figure, +24.7 ps, was the scan input ``scan_in[14]`` into ``u_l2_link.u_fabric_side.return_data[2]``
through an LVT HB4 of the tree's hold repair, which sign-off times in func and the first ECO had left alone. The
ECO then let the delay cells take their SLVT twins (commit 7af77a7), the final step alone ran again, and run
record-1.2b renewed the timing and size figures of that layout (routed DEF SHA-256 34dd56ee...)::

    signoff run signoff/mslsu.toml --only lock,size,parasitics,slack,corners,record --record -j 4
        --out build/signoff/record2
    SIGNOFF PARTIAL mslsu (not signed off): 5 passed; not applicable: record; ...
    figures: synth_cells=99984 period_ns=1.176 setup_slack_ns=0.040367 hold_slack_ns=0.000849

The power, IR, area and wire figures stand from record-1.2. The second ECO changed 63 cells from LVT to SLVT
and no wire, so the area and the wire length are the same, and the power and the drop move by less than the record check's 2%; the
release run below gives them for the released layout.

======================= ============ ============ =================================================================
figure                  release 1.1  release 1.2  cause
======================= ============ ============ =================================================================
``cell_area_um2``       19,125.2     19,009.5     1,267 fewer hold-repair cells in the new placement
``setup_slack_ns``      0.039542     0.040367     now the scan input into ``return_data[2]``, after the setup ECO
``hold_slack_ns``       0.009407     0.000849     ``wd_in[103]`` of bank 1's low SRAM, which the last hold pass
                                                  left at its floor to keep 30 ps of setup slack
``power_mw``            97.2732      97.0829      fewer hold-repair cells (0.13 against 0.19 mW) and other logic
``wire_length_um``      1,317,090    1,325,610    the new placement
======================= ============ ============ =================================================================

The other figures are unchanged.

First release run
-----------------

``make signoff THREADS=4 SIGNOFF_ARGS=--release`` ran in a fresh clone of commit b1e831f (attempt 5, with the
records above) from 11:38. The flow rebuilt the routed DEF byte for byte (SHA-256 34dd56ee...), ``make handoff``
passed beside it, and CI passed on the same commit in 25 minutes. Sign-off's drc check then failed::

    FAIL  drc          3 of 4 items passed, 2419 s
            fail rule/M7.W.2: 24 of 'Max. horizontal width of M7 : 640nm' at (140.12, 64.37) in mslsu,
            (140.12, 65.14) in mslsu, (140.12, 65.90) in mslsu and 21 more; stock blocks have none
            note: the deck ran on 107 of the die's 532 windows; --seed draws others

The run was stopped at 13:28, 97 minutes into its sign-off, with 22 checks passed and clocks, sdc, constrained
and exceptions still running. The grid attempts and the record runs had left DRC out, so the rule was first
seen here. The markers are the M7 pads of the register-file stacks, 0.912 um wide with twelve cut columns; the
fix and the layout that it gave are attempt 6 of ``runs/grid-1.rst``.

Record run of attempt 6
-----------------------

Run record-1.2c rebuilt the layout in the working tree from commit a8ef133 and ran the checks whose figures
could move, DRC included this time::

    signoff run signoff/mslsu.toml --only lock,size,placement,bench,parasitics,electrical,slack,corners,power,ir,
        drc,grid,routing,goals,record --record -j 4 --out build/signoff/record
    SIGNOFF PARTIAL mslsu (not signed off): 14 passed; not applicable: record; not run: design, coverage,
        mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, antenna, lvs, clocks, sdc,
        constrained, exceptions, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 4607 s

======================= ============ ============== ============== ===================================================
figure                  release 1.1  attempt 5      attempt 6      cause
                                     (record-1.2b)  (record-1.2c)
======================= ============ ============== ============== ===================================================
``cell_area_um2``       19,125.2     19,009.5       19,209.7       9,847 hold-repair cells against 7,831
``setup_slack_ns``      0.039542     0.040367       0.041299       the router's setup repair stood, 11.2% SLVT
``hold_slack_ns``       0.009407     0.000849       0.011386       the new placement's hold pass ended above 10 ps
``power_mw``            97.2732      97.0829        97.5464        SLVT cells 0.86 mW against 0.28, more hold cells
``wire_length_um``      1,317,090    1,325,610      1,329,680      the new placement
======================= ============ ============== ============== ===================================================

The other figures are unchanged. The IR drop is 1.74% on VDD and 1.16% on VSS (``runs/grid-1.rst``).

Release run
-----------

``make signoff THREADS=4 SIGNOFF_ARGS=--release`` ran in a fresh clone of the release commit ad910b5 with an
empty work folder, from 14:32 to 16:35 (2 hours 3 minutes, of which the sign-off took 108 minutes), and
``make handoff THREADS=4`` in the same clone once the sign-off had started. The routed DEF is byte for byte that
of run record-1.2c (SHA-256 26264fd7...)::

    SIGNOFF PASS mslsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       24 of 24 items passed, 0 s
    ir_breakdown: OPEN, VDD drop 1.74 % of the supply at clkbuf_sram13565, above 1.50 %; listed in signoff/pending: ...
    ir_breakdown: PASS, VSS drop 1.16 % of the supply at u_back_end.u_reorder_buffer.g_macro\[1\]..., at most 1.50 %
    hold_repair_count: OPEN, 9847 hold-repair cells, above 5000; listed in signoff/pending: ...
    make signoff rc=0
    hand-off views: pass
    check_abstract: 49 figures agree
    make handoff rc=0

The record check compared every figure of ``runs/signoff.csv`` and found each unchanged. The largest difference
between the hand-off models and the block's own timing is 0.71 ps (output_min of ``l1_req_addr[230]`` and
``scan_out[3]`` at the slow corner), within the bound of 1% or 0.5 ps. CI (``.ci/run`` with an empty HOME in
another fresh clone of ad910b5) passed its four steps in 21 minutes 15 seconds.

========================= ==================================================================
step                      result
========================= ==================================================================
synthesis                 99,984 standard cells and 14 macros, 13.90% SLVT (unchanged)
routed netlist            120,761 cells, 11.16% SLVT, 14 macros, none withdrawn
setup, slow corner        +41.3 ps in func (``wd_in[90]`` of bank 0's high macro from the miss
                          handler), +464.9 ps in scan_shift
hold, fast corner         +11.4 ps (``l2_rsp_data[87]`` into the L2 link's return data)
clocks                    port registers within 21.9 ps of their mean (clk_core, SS) and 10.4 ps
                          (clk_fabric); clock slew 38.0 ps at TT
global route              3,481 tracks over the adjusted capacity on 2,619 gcell edges, none short
detailed route, DRC, LVS  no router violation; drc (107 of 532 windows) and lvs pass
IR drop                   VDD 1.74% (12.19 mV), VSS 1.16% (8.13 mV)
power                     97.55 mW on the workload (macros 79.48, clock 5.61, registers 10.01,
                          other logic 2.44 with 0.22 in hold-repair cells)
coverage, mutants         99.5% of lines, 98.6% of branches; 26 of 30 and 18 of 20 mutants
========================= ==================================================================

Not checked, or estimated: antennas (the kit has no antenna rules); the DRC deck outside its 107 sampled windows
and the 68,008 markers in 19 rules that stock blocks break too; the SRAMs' inside. Power and IR drop rest on
the typical-only SRAM views and the specification's macro powers, and are estimates.

Project checks and the pending list
-----------------------------------

``make check-hold-repair`` runs ``scripts/hold_repair_count.py`` with ``--pending signoff/pending``. A count
above its bound whose key has a row in that file is printed as open and passes; without the row it fails. Both,
on release 1.1's routed netlist (9,098 cells against 5,000), with the file as committed and with a copy that
lacks the ``hold_repair_cells`` row::

    $ python3 scripts/hold_repair_count.py 6_final.v --max 5000 --pending signoff/pending
    hold_repair_count: OPEN, 9098 hold-repair cells, above 5000; listed in signoff/pending: 9,098 hold-repair ...
    exit 0
    $ python3 scripts/hold_repair_count.py 6_final.v --max 5000 --pending pending_without_row
    hold_repair_count: FAIL, 9098 hold-repair cells, above 5000
    exit 1

A missing pending file stops the script with an error, which also fails.

``make ir-report`` holds each rail's worst drop in sign-off's voltage file to 1.5% of the supply in the same
way, under the keys ``ir_drop_vdd`` and ``ir_drop_vss``. On attempt 6, before its row was written::

    $ python3 scripts/ir_breakdown.py ... --net VDD --supply 0.7 --max-percent 1.5 --pending signoff/pending
    ir_breakdown: FAIL, VDD drop 1.74 % of the supply at clkbuf_sram13565, above 1.50 %
    exit 1

and with the row::

    ir_breakdown: OPEN, VDD drop 1.74 % of the supply at clkbuf_sram13565, above 1.50 %; listed in ...
    ir_breakdown: PASS, VSS drop 1.16 % of the supply at u_back_end.u_reorder_buffer.g_macro\[1\]..., at most 1.50 %
