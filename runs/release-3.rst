Release 3: the first whole sign-off to its end
==============================================

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit e4c25d2 with an empty work
folder. It is the layout of run release-2 (the tree, slack and cell figures of the flow came out the same), with
the pending rows of the timing audit's checks taken out so that the run could judge them. A first attempt from
commit 6240702 was stopped 12 minutes into its sign-off, because its pending list still held those rows, and a row
under which nothing fails would have failed the run.

This time the timing audit finished, in 103 minutes, and every check gave a verdict::

    SIGNOFF FAIL mslsu (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Sign-off
--------

Lines from the report (times are seconds from the start of the sign-off)::

    PASS  exceptions   3 of 3 items passed, 6175 s
    PASS  constrained  19 of 19 items passed, 6176 s
            note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_fabric_n
    FAIL  clocks       14 of 16 items passed, 6177 s
            fail slew/func/TT: 72.013 ps (at most 60), u_mask_cache.u_tags.dirty_bits[829]$_SDFFE_PP0P_/CLK;
            190 of 25151 pins over
            fail slew/scan_shift/TT: 72.013 ps (at most 60), u_mask_cache.u_tags.dirty_bits[829]$_SDFFE_PP0P_/CLK;
            190 of 25151 pins over
    PASS  sdc          23 of 23 items passed, 6179 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared

The other 24 checks passed as in run release-2: lock, size, placement, structure, design, grid, bench, coverage,
crossings, equiv, macros, lvs, electrical, parasitics, slack, corners, gatesim, rtl, drc, power, mutants, ir and
routing. The port registers are within 17.8 ps (clk_core, limit 58.8) and 10.4 ps (clk_fabric, limit 50.0) of
their mean arrival at the slow corner, and within 13.6 and 9.7 ps at the typical one. The goals' figures are those
of release-2: hit latency 8, instruction interval 4 (ratio 1.0), 2 x 2 footprints and one-pixel stores 4, one-bank
rewrites 2.043 cycles a beat.

========== =========== =========== =========== ===========
corner     setup func  hold func   setup shift hold shift
========== =========== =========== =========== ===========
SS         +44.6       +20.0       +473.6      +20.0
TT         +90.1       +9.7        +632.3      +9.7
FF         +114.4      +4.2        +720.8      +4.2
========== =========== =========== =========== ===========

The worst setup path runs from ``scan_in[14]`` to the scan input of a fabric-side request register, on the
205 ps that the ``clk_fabric`` scan ports have inside the block. The worst hold path at the fast corner runs from
``scan_in[0]`` to its register (+4.2 ps); the worst between the block's own registers has +8.3 ps. The static drop
is 2.50% (17.5 mV), an estimate on typical-only SRAM views, and the power 97.4 mW.

Clock slew
----------

The clocks check holds every register clock pin to 60 ps at the typical corner. The 190 pins over it (218 by the
router's own timer on the same SPEF) all lie on eight register leaves, and those are exactly the leaves on which
the tree stage had hung the two clock pins (``wclk``, ``rclk``, 25 fF each) of a 1R1W macro of the store-data
queue or the reorder buffer. Each of those leaves drove about 70 fF from its BUFx12, where the median of the 301
``clk_core`` leaves is 19.9 fF. The 1RW macros, with one clock pin, did not push their leaves over.

The tree stage now gives each SRAM a BUFx12 of its own, driven from the branch net that drives the nearest
register leaf, so that the macro still sees the clock of the registers around it (commit 34fbf37). On the rebuilt
layout the router's timer finds no register clock pin over 60 ps at the typical corner.

Rebuilds in the working tree
----------------------------

Two rebuilds in the working tree, beside this run, decided the build fix of commits 5cf437d and 72b4a4c. After
a change that left the placement byte for byte the same, the tree stage stayed marked done while placement had
emptied its results, and the flow's own Makefile built the tree at global routing without ``-max_skew``: clk_core
port registers 331.7 to 365.3 ps, routed setup +19.0 ps, against 341.8 to 373.9 ps and +46.0 ps here. With each
stage following the one before it, the rebuilt tree and slack reports equal this run's.

Hold margin
-----------

The flow repairs hold to 10 ps on estimated wires. Extracted, sign-off read +4.2 ps, and flat timing in a parent
can read a block's hold 4 to 6 ps worse than the block alone, so the margin is now 15 ps (commit a0095a3).

========================= ================ ================ ================
flow figure               release-3        SRAM leaves      and margin 15 ps
========================= ================ ================ ================
clk_core registers (SS)   340.0 to 384.7   340.0 to 374.8   340.0 to 375.7
hold buffers, tree        9,302            8,832            10,520
hold buffers, global route 2,389           2,508            3,666
routed setup (flow)       +46.0            +46.4            +35.3
routed hold (flow, FF)    +6.5             +4.7             +7.8
registers over 60 ps (TT) 218              0                0
========================= ================ ================ ================

The figures of the last two columns are the flow's own reports and a timer session of the router on the routed
SPEF, not sign-off's. Run release-4 takes that layout through the whole sign-off.
