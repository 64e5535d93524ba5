Release 2: the frozen RTL from a clean checkout through the whole sign-off
==========================================================================

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit fc7bdf5, with an empty work
folder: the platform, synthesis, the layout to GDS, the project's own checks and the whole sign-off in both
modes at every corner. A first such run (release-1, commit 52fb1f6) was stopped after 33 minutes of its sign-off,
once two failures were known, and both were mended before this one.

Release 1
---------

Two checks failed on 52fb1f6, and the rest that had reported passed::

    FAIL  crossings    6 of 8 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_l2_link.u_fabric_handshake.shown
            (clk_fabric) to u_l2_link.u_core_handshake.u_other_reset_sync.meta (clk_core)
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

The crossing list named the fabric side's reset-seen register by its RTL path, with the generate block
(``g_follow_shown.shown``), which the netlist drops (commit c57f78c). With the L2 link's reset handshake,
``rst_core_n`` reaches only the clear pins of its synchronizer; placement's port buffering left that pin out, and
the repair after the tree removed the one buffer that placement's repair had put on it. Every input port whose
net still reaches a cell other than a buffer now gets a buffer by its pin before detailed placement, kept from
later repair (21 ports, among them ``rst_core_n`` and the scan inputs; commit fc7bdf5).

Layout
------

========================= ==================================================================
step                      result
========================= ==================================================================
synthesis                 99,998 cells, 25,151 registers, 13.9% SLVT
floorplan                 core 178.362 x 267.570 um, 53.0%, regions at 47.2% cell density
placement                 WNS -12.8 ps clk_core, +81.1 ps clk_fabric (ideal clocks)
scan order after the tree 14,995 steps between clock leaves before, 2,510 after
clock trees               clk_core 340.0 to 384.7 ps (skew 44.7), clk_fabric 276.4 to 293.5 ps
port registers            within 17.5 ps (clk_core) and 7.2 ps (clk_fabric) of their mean
hold repair               9,302 buffers after the tree, 2,389 more at global route
global route              35.1% of the tracks, no overflow (3,005 tracks over the adjusted
                          capacity, all with free tracks)
detailed route            no violation, 46 s
routed netlist            122,016 cells, 12.1% SLVT, 14 macros, none withdrawn
scan shift                16 chains, every flop read by name, SCAN PASS
========================= ==================================================================

Sign-off
--------

Twenty-three checks reported, and every one passed::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    N/A   antenna      the kit has no antenna rules

The goals were judged in a run of their own on the same checkout (``--only bench,goals``)::

    PASS  goals        2 of 2 items passed
    figures: bench_lanes=8 bench_instruction_interval_cycles=4 bench_hit_latency_cycles=8 lane_throughput_ratio=1

The timing audit that the clocks, sdc, constrained and exceptions checks share started 16 minutes into the
timing sessions, wrote the constraints as read, and then traced each of the 2,373 ports on its own at the slow
corner of each mode, once before and once after the exceptions (4,760 searches a mode). It ran at 27 to 58
searches a minute and stalled for minutes on single ports. The run was stopped at 09:58, 93 minutes into the
audit, to end the working session: ``func`` had done 3,974 of its searches and ``scan_shift`` 4,166. Those four
checks, and the record check that comes at the end of a whole run, therefore have no verdict, and they are
listed in ``signoff/pending``. The sign-off configuration now allows the audit 240 minutes (``patience`` 12).

Setup and hold on extracted parasitics, in ps:

=========== =========== =========== =========== ===========
corner      setup func  hold func   setup shift hold shift
=========== =========== =========== =========== ===========
SS          +62.1       +20.0       +473.6      +20.0
TT          +109.6      +9.7        +632.3      +9.7
FF          +135.6      +4.2        +720.8      +4.2
=========== =========== =========== =========== ===========

The worst setup path runs from ``rst_core_n`` to ``rf_req_ready``, the reset's bound of 1 ns to the gated
ready output. The worst hold path runs from ``scan_in[0]`` to the scan input of the return path's valid flop.
Static IR drop, fed over the 17 M9 pin shapes of each supply, is 17.5 mV (2.50%) on VDD and 16.0 mV on VSS,
against 3%. The drop and power rest on the typical-only SRAM views and the macro powers of the specification, and
are estimates. The DRC deck ran on 107 of the die's 532 windows, and the 61,447 markers of 19 rules that stock
blocks break too were not judged. Gate simulation passed all twelve runs on both netlists from four starts; the
failure of route-1 was a testbench in mid-edit in the working tree, which a clean checkout avoids.

The mutant check caught 26 of 30 and 18 of 20. Its six survivors are the same mutations that
``runs/mutants-1.rst`` argues one by one: the request FIFO's full compare, a dead pairwise compare of the tile
split, the miss handler's ``start`` and its case match, the reorder buffer's write clock, and the store-data
queue index advanced by loads. The draw follows the netlist, so the store merge survivor of that record was not
drawn this time.

Not checked
-----------

Antennas (the kit has no antenna rules). Hold in a parent that instantiates this block: flat timing there can
read a few ps worse than the block alone, and +4.2 ps at the fast corner leaves little margin for it.
