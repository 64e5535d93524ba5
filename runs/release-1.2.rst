Release 1.2: the record runs and the release run
================================================

Release 1.2 is the layout of ``runs/grid-1.rst``, attempt 5: the register files' power pins fed by M8 straps and
a stack in the middle of each pin, M9 straps of each net every 5.4 um east of the mask-data banks, and the setup
ECO on the routed database. The RTL, the constraints, the testbench, the outline and the hold margin are those
of release 1.1.

Record runs
-----------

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
