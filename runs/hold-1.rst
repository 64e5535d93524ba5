Hold 1: recovering the hold repair of release 1.0
=================================================

Release 1.0's routed netlist holds 14,116 cells that hold repair put in (10,520 after the clock tree and 3,666
at global route, less those that later steps removed). ``scripts/hold_repair_count.py`` counts them by the ends
that each one reaches through the logic after it, and a cell that reaches several kinds of end counts under the
first of SRAM inputs, scan steps and ports::

    cause          cells  cells by type
    sram_inputs     4359  BUFx2_ASAP7_75t_L 2398, BUFx2_ASAP7_75t_SL 920, BUFx3_ASAP7_75t_SL 40, BUFx4_ASAP7_75t_L 1000, ...
    scan_steps      3513  BUFx2_ASAP7_75t_L 2912, BUFx4_ASAP7_75t_L 601
    ports           4601  BUFx2_ASAP7_75t_L 3735, BUFx4_ASAP7_75t_L 866
    other           1643  BUFx2_ASAP7_75t_L 1302, BUFx4_ASAP7_75t_L 341
    total          14116  of 124643 instances

The ports were not among the causes that the release job named, but they take a third. An input has a
minimum delay of 0 at the port registers' mean clock arrival, and the input register itself is clocked with the
late derate, so at the fast corner ``rf_req_x[5]`` needed about 50 ps more than its input buffer gave (31 ps of
clock, 8 ps uncertainty, 6.8 ps hold and the 15 ps margin) and got five BUFx2 of about 10 ps each::

    179.0   input external delay
    193.7 v input1349/Y (BUFx2_ASAP7_75t_L)
    ... hold23725 to hold23729 (BUFx2_ASAP7_75t_L), 9.6 to 10.4 ps each
    243.3 v u_front_end.u_request_skid.port_data[501]$_DFF_P_/D
    210.3   clock at the register, then 8.0 uncertainty and 6.8 library hold time
     18.2   slack (MET)

Most of the other ends miss by a few ps. After the tree of the adopted run the repair found 3,698 ends under the
margin with a total of about -34 ns, so about 9 ps each, and at global route 952 more ends that had met the margin
on placement wires. Every such end needs one cell, whatever its size. The tree's on-chip variation of 5% early
and late on some 200 ps of insertion delay, taken only below the point where two clock paths part, is most of a
miss between two leaves.

Attempts
--------

Each attempt was judged after the tree and at global route, from the repair's own messages (``RSZ-0032`` and
``RSZ-0046``) and a netlist written from the stage's database, and only the kept ones were routed. Counts of the
tree and global route are cells inserted, the routed count is the netlist's.

============ ========================================================== ======== =========== ======= ===========================
attempt      change                                                     tree     global rt.  routed  outcome
============ ========================================================== ======== =========== ======= ===========================
release-1.0  as released                                                10,520   3,666       14,116  setup +35.3, hold +7.8
1            HB delay cells allowed for the hold passes                 5,778    4,681       -       kept
2            1 and SRAM clocks up the tree, buffer at the tapped driver 5,837    -           -       buffer moved, see below
3            1 with no hold margin at the tree, all of it at global     4,226    -           -       setup repair at global
             route                                                                                   route undone, -113 ps
4            1 with the tree's repair on a global route of its own      9,900    -           -       dropped
5            1, scan order by clock arrival, SRAM clocks with the       5,044    3,736       8,780   setup +21.4, hold +7.8
             buffer beside the tree's
6            5 without the SRAM clocks                                  5,353    4,755       -       SRAM clocks save ~1,300
7            5 with clock wires on M4 to M7 at global route             5,044    3,736       -       no effect, dropped
8            5 with a 30 ps setup margin on every repair                5,392    -           -       setup repair at global
                                                                                                     route undone, -124 ps
9            5 with the hold passes keeping 30 ps of setup              5,664    5,664       -       routed -20.7 ps setup
10           5 with leaves grouped under their tree parent in the scan  4,392    -           -       setup repair at global
             order                                                                                   route undone, -15.9 ps
11           5 with the last hold pass keeping 30 ps of setup           5,044    4,054       9,098   setup +31.6, hold +8.2,
                                                                                                     adopted
============ ========================================================== ======== =========== ======= ===========================

Setup and hold are the router's own extracted figures at the slow and fast corner. Attempts 3, 8 and 10 ended
with the router's message that the repair at global route was taken back because, timed in full, it ended worse
than it began; the layout then went on with the global route's setup misses.

The delay cells
~~~~~~~~~~~~~~~

The kit's HB cells (``HB1xp67`` to ``HB4xp67``) are buffers made slow for hold repair. At the fast corner with a
light load HB4xp67 gives about 29 ps against 11 ps for BUFx2, in 1.4 times its area, and HB1xp67 10 ps in 0.8 of
it. The cell list of the flow excludes every ``xp`` cell, so ``flow/hold_repair.tcl`` allows the HB cells for
the hold passes alone, and setup repair and the tree never see them. Attempt 1 halved the cells after the tree
(5,778 against 10,520). The ports went from about four cells each to one (938, mostly HB3 and HB4).

The cost showed at global route. The HB cells are slower for their fast-corner delay at the slow corner than
BUFx2 (HB3xp67 gave 57 ps at the slow corner on the scan input below), and ends that need both setup and hold
lose more setup. In attempt 5 the worst setup path became a scan input in ``func``, where the port's delay of
765 ps leaves 235 ps of the fabric clock::

    1047.0 v scan_in[15] (in)
    1078.8 v scan_in_15__port13559/Y (BUFx2_ASAP7_75t_L)
    1135.7 v hold21964/Y (HB3xp67_ASAP7_75t_L)
    1163.2 v hold29231/Y (HB1xp67_ASAP7_75t_L)
    1163.3 v u_l2_link.u_fabric_side.return_data[80]$_DFF_P_/SI
      21.4   slack (MET)

Release 1.0 met the same kind of path with three BUFx2 and +35.3 ps. A setup margin of 30 ps on every repair
(attempt 8) or on both hold passes (attempt 9) broke the setup repair at global route. Kept on the last hold
pass alone (attempt 11), it cost 318 more cells and gave +31.6 ps, with the scan input at +43.5 ps and the worst
path into a mask-data macro.

The HB cells keep the library's load limit of 23 fF like any other cell, which repair holds and sign-off's
electrical check judges.

SRAM clocks
~~~~~~~~~~~

``flow/sram_clock.tcl`` runs after setup repair at the tree. It moves each macro's clock buffer up the tree, one
level at a time, as long as the worst hold slack at the macro's inputs improves and the paths into the macro
keep 60 ps of setup slack at the slow corner, and stops at the level where no input misses the hold margin.

The first version (attempt 2) put the buffer at the tapped net's own driver. Near the root that driver was
far from the macro, and the buffer drove up to 195 ps of wire at the slow corner, so the macro was clocked
later, not earlier::

      62.4 ^ clkbuf_1_0__f_clk_core/Y (BUFx12_ASAP7_75t_L)
     103.9 ^ clkbuf_sram13570/Y (BUFx12_ASAP7_75t_L)
     298.4 ^ u_back_end.u_reorder_buffer.g_macro[1].u_sram.u_macro/wclk

The buffer now stands beside the tree's buffer on the way down to the macro (the driver of the level below the
tapped one), so each level is worth 35 to 60 ps at the slow corner. In attempt 5 and the adopted run the four
reorder-buffer macros, three store-queue macros and one tag macro went up one level, one store-queue macro two,
and the four mask-data macros and the other tag macro stayed where the tree put them. Against attempt 6, which has no
SRAM clocks, this saved about 1,300 cells over both repairs.

The mask-data macros stay because the fill path into them, from ``u_mask_cache.u_miss_handler.set`` to their
write data, is the block's longest. After setup repair one level up would have left it -37 to +16 ps, under the
reserve. Their write data from the write buffer is also where most of the SRAM cells that are left stand.

Scan order
~~~~~~~~~~

``flow/scan_order.tcl`` takes each chain leaf by leaf, as before, but the next leaf is the latest-arriving of
the next four that arrives no later than the current one, and the flops of a leaf go from later to earlier
arrival. The chains keep their flops, ends and synchronizer pairs. After the tree (with BUFx2 cells, before
attempt 1) this took the steps with a hold cell within a leaf from 833 to 419 and the cells on shift paths from
2,433 to 1,944, for 8% more scan wire between flops (173,957 um against 160,927 um). The order also keeps a
chain's first and last flop at its ends; before, a chain whose ends sat on one leaf had its first flop moved to
the end. Grouping the leaves under their parent in the tree (attempt 10) took 650 more cells off after the tree,
but its setup repair at global route was undone, so it was left out.

Other attempts
~~~~~~~~~~~~~~

Attempt 3 repaired hold at the tree without margin and added all of it at global route, where the wires are
nearer the routed ones. The setup repair at global route keeps the hold margin, so with every end at a hold
slack near 0 its moves cost hold slack and were taken back, leaving -113 ps (-115 ps with the scan order and SRAM clocks of attempt 5). Attempt 4 timed the tree's
repair on a global route of its own and found 5,103 ends under the margin, 9,900 cells after the tree. Attempt 7
set the clock's routing layers to M4 to M7 in the global route step (40% of the release's clock wire is on M2 and
M3), and the global route and its repair came out exactly as before, so the setting did not reach the router.

Result
------

The adopted flow is attempt 11. Built again from the committed scripts in ``build/``, its routed netlist counts::

    cause          cells  cells by type
    sram_inputs     3025  BUFx2_ASAP7_75t_L 697, BUFx2_ASAP7_75t_SL 296, BUFx3_ASAP7_75t_SL 127, BUFx4_ASAP7_75t_L 398,
                          BUFx6f_ASAP7_75t_SL 5, HB1xp67_ASAP7_75t_L 893, HB2xp67_ASAP7_75t_L 338, HB3xp67_ASAP7_75t_L 160,
                          HB4xp67_ASAP7_75t_L 111
    scan_steps      2449  BUFx2_ASAP7_75t_L 71, BUFx4_ASAP7_75t_L 23, HB1xp67_ASAP7_75t_L 1763, HB2xp67_ASAP7_75t_L 503, ...
    ports           1153  BUFx2_ASAP7_75t_L 24, BUFx4_ASAP7_75t_L 4, HB1xp67_ASAP7_75t_L 271, ..., HB3xp67_ASAP7_75t_L 659, ...
    other           2471  BUFx2_ASAP7_75t_L 38, BUFx4_ASAP7_75t_L 5, HB1xp67_ASAP7_75t_L 1217, ..., HB3xp67_ASAP7_75t_L 774, ...
    total           9098  of 120256 instances
    hold_repair_count: FAIL, 9098 hold-repair cells, above 5000

The BUFx2, BUFx3 and BUFx4 cells among the SRAM cells are hold cells that the setup repair at global route made
faster. The target of 5,000 is missed after these attempts. What limits it is the number of ends under the
15 ps margin, not the size of the cells: about 3,700 after the tree and 950 more at global route, each of which
takes at least one cell. The margin stays as released, because no flat timing of the block at a parent has
shown that less is enough. The miss stands in ``signoff/pending`` as ``hold_repair_cells``.

The count script was seen to fail on bad input: on a netlist in which no instance is named ``hold*`` it prints
that it found none and counts 0, and on a cell named ``hold*`` that is not a buffer, or a file with no module,
it exits 1. Its bound fails above 5,000, as in the line above.

Not checked
-----------

The attempts were judged by the router's own timing, not by sign-off. The rejected ones were not routed, so their
power, DRC and IR drop are unknown. The grouping of leaves under their tree parent (attempt 10) may pay with a
setup repair at global route that is not undone, which was not tried further.
