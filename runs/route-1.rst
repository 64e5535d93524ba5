Route 1: clock tree, routing and the first whole sign-off run
=============================================================

This run takes the netlist of run "Placement 2" (the same synthesized netlist, bit for bit) through the
floorplan and placement again, then the clock trees, global and detailed routing, fill and the GDS, with 4
threads, and hands the result to a whole sign-off run. The clock trees and their timing repair closed at both
corners. Routing did not: global routing leaves the vertical layers over their capacity, so detailed routing
was cut short on purpose, and the sign-off run judges a layout with shorts and opens so that every check has a
figure.

Clock trees
-----------

Both trees are built of BUFx12 in LVT, with leaf clusters of up to 30 registers within 40 um, clock wires
estimated on M5, and a skew limit of 40 ps for the whole tree. The 22 clock pins of the 14 SRAMs are taken off
the clock before the tree and hung afterwards on the leaf net of the nearest register on an ungated branch
(``flow/cts.tcl`` and ``flow/cts_finish.tcl``). Each SRAM clock pin then lies 1.8 to 14.7 um from a register of
its leaf. The constraints are read again with the tree built, so that the port delays count from the mean
arrival, and setup and hold are repaired at the slow and the fast corner with a hold margin of 10 ps.

========================= ============== ==============
tree                      clk_core       clk_fabric
========================= ============== ==============
registers                 19,832 sinks   1,626 sinks
buffers (leaf buffers)    1,438 (1,165)  86 (66)
latency, slow corner      332 to 356 ps  274 to 283 ps
skew of the tree          24.1 ps        8.6 ps
slew at a register        59.2 ps        39.4 ps
========================= ============== ==============

The tree builder counts the clock gates into the skew: clk_core reaches a gate 165 ps before its last register,
and the skew report reads 266 ps from a flop to the L1 request gates. By the timer the registers alone lie
72 ps apart on clk_core and 47 ps on clk_fabric, derates and both edges included.

After the tree, setup repair inserted 5,214 buffers, removed 1,970 and resized 46,394 cells, and hold repair
found 5,047 endpoints below the margin and inserted 12,182 hold buffers, most of them on scan inputs (SI)::

    clk_core   setup slow  u_mask_cache.g_bank[0].u_bank.u_high.g_256x128.u_macro/wd_in[13]   7.3 (MET)
    clk_core   hold  fast  u_back_end.u_l1_request.g_entry[2].stored[190]$_DFF_P_/SI          10.0 (MET)
    clk_fabric hold  fast  u_l2_link.u_response_fifo.g_word[1].word[99]$_DFF_P_/SI           10.0 (MET)

The scan enable port drives 4 pins, the first level of the buffer tree that placement built.

Macro pins off the routing tracks
---------------------------------

The first global route stopped before it began, because the router found no access point (DRT-0073) on 2,264
macro pins, every signal pin of every SRAM in both orientations, first of all
``u_back_end.u_store_queue.g_macro[0].u_sram.u_macro/rdata_out[0]``.

The fakeram pins are 24 nm wide on M4, at multiples of the M4 pitch (48 nm) inside the macro. The macros are
snapped to the rows (270 nm) from the core's corner, which puts their pins 6 to 36 nm off the M4 tracks. A new
hook after macro placement (``flow/macro_tracks.tcl``) moves each macro by at most half a pitch, until its pins
lie on the M4 tracks and under the M5 ones. The moves were -24 to +18 nm, inside the 0.54 um halos, and the
router then found access on every pin. The floorplan and placement were run again with the hook before the
taps and the grid. Placed timing moved from -14.6 to -24.1 ps on clk_core, as placement draws anew.

Global routing
--------------

Global routing does not close. Its overflow barely moved over the rounds (1,124,811 tracks at the first route,
906,151 after five rounds), so the first run was stopped after six of its 30 rounds. The final congestion report
of the run that went on to detailed routing::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              817255        404758           49.53%             5 /  0 / 7220
    M3             1262457       1197688           94.87%             0 / 36 / 259553
    M4              941883        573348           60.87%             5 /  0 / 8241
    M5             1137039       1187767          104.46%             0 / 13 / 287314
    M6              765220        536322           70.09%             5 /  0 / 35492
    M7              772379        902772          116.88%             0 / 11 / 285614
    Total          5696233       4802655           84.31%            15 / 60 / 883434

The wiring is 3.25 m of global route (2.27 m of placed half-perimeter), and the vertical layers carry 2.2
times the demand of the horizontal ones. The regions are tall columns, the back end 6.9 um and the west band
7.3 um wide over 250 um, and the macros block M1 to M4 over a fifth of the core, so most wires run north and
south on M3, M5 and M7. The worst places are the pin edges of the tag macros (x 25 to 27 um, y 94 to 144 um, at
228% of what detailed routing can fill) and of the register-file columns (x 137 to 140 um). Two probes on a copy
of the placed database showed that route settings cannot close it: a layer adjustment of 0.05 in place of 0.25
halved the overflow to 454,965 tracks, and removing every via stack of the power grid between M2 and M8 took off
only 5% (873,499). The fix belongs to the floorplan and placement: wider regions, fewer wires across the macro
edges, or a lower placement density.

Detailed routing, fill and GDS
------------------------------

To reach sign-off, this run accepted the congested global route (``-allow_congestion``, 5 rounds, no repair at
global route) and ended detailed routing after its first pass, which took 4.3 minutes and left 876,508
violations. Shorts are most of them:

============== ======= ======= ======= ======= ======= =======
violation      M2      M3      M4      M5      M6      M7
============== ======= ======= ======= ======= ======= =======
short          12,730  57,530  38,102  112,302 76,641  191,936
end of line    35,973  34,996  45,180  65,363  45,810  14,494
spacing        2,565   9,322   4,923   15,005  8,017   4,494
============== ======= ======= ======= ======= ======= =======

Cut spacing and short cuts add 101,039 on V2 to V6, and 78 opens remain on M1 to M5.

The flow stops on the unrouted nets that this leaves, so the routed database was written by a session of its
own and the flow went on from it to fill (119,621 fill and decap cells) and the final DEF and GDS. Extraction in
the final report refused the shorted layout (53,121 faults), so the flow has no routed timing. The GDS
holds the SRAMs as empty cells (GDS_ALLOW_EMPTY). These overrides are not part of ``flow/route.mk``, which
keeps a congested global route as an error.

Sign-off
--------

The sign-off run on the routed DEF and GDS passed the function and logic checks: lock, design, bench, coverage,
mutants, size, structure, crossings, equiv (the final netlist proved equal to the synthesized one, after 514
cones were rebuilt by timing repair) and rtl, and of the layout checks placement, macros and grid. The corners
check passed. The run was stopped after 46 minutes, before clocks, sdc, constrained, exceptions, routing,
record, goals, levels and faults had reported, so there is no verdict line. The router's own check in the
routing check had reached 10 of its tiles, with 45,800 to 50,700 markers each. The rest fails on the unfinished
route, with three exceptions noted below::

    FAIL  gatesim      23 of 24 items passed, 1542 s
    FAIL  lvs          5 of 7 items passed, 1857 s
            fail shorts: 472 shorts: _000002_ to _000003_ to _000004_ to _000005_, l1_req_addr[214] to ...
            fail opens: 1 of 119277 nets open: net6716 (_140121_/A2 on M1 at 39.339 182.655 um ...
    FAIL  drc          3 of 13 items passed, 1981 s
    ERROR power        0 of 1 items passed, 2094 s
            error run: the parasitics do not fit the layout (instance scan_out\[0\]_buffer:Y not found)
    ERROR ir           0 of 1 items passed, 2094 s
    FAIL  electrical   1 of 13 items passed, 2263 s
    FAIL  parasitics   0 of 3 items passed, 2270 s
    FAIL  slack        35 of 42 items passed, 2277 s
            fail setup/func/SS: -0.19828 ns (at least 0), u_mask_cache.w_line[1]$_DFF_P_/QN to
            u_mask_cache.g_bank[1].u_bank.u_low.g_256x128.u_macro/wd_in[49]; 1355 of 44529 endpoints miss
            fail hold/func/FF: -0.029152 ns (at least 0), rf_req_data[3] to
            u_front_end.u_request_skid.port_data[3]$_DFF_P_/D; 175 of 44529 endpoints miss

=============== ======================================================= ==========================================
check           figure                                                  cause
=============== ======================================================= ==========================================
drc             10 rules, 5 to 6,955 markers each on M2 to M8 and V4    unfinished route; V6 partly and M8.S.5
                to V6, in 94 of 468 windows                             wholly the power grid's via stacks
lvs             472 shorts, 1 open                                      unfinished route
slack           setup -198.3 ps (func, SS); hold -16.3, -25.0 and       detoured wires, no repair after global
                -29.2 ps at SS, TT and FF, in both modes                routing
electrical      381 slew pins at SS (worst 1,153 ps), 1 pin at 91.7 fF  unfinished wires, no repair after global
                                                                        routing
parasitics      33 of 119,259 nets, among them scan_out[N]_scan         bracketed names of the scan output
                                                                        buffers and nets
power, ir       could not run                                           the same bracketed names
gatesim         final netlist, test rewrite_rate, from every start      not diagnosed
=============== ======================================================= ==========================================

Three of these are not caused by the route. The scan stitching names the scan output buffers and their nets
after the port (``scan_out[0]_buffer``, ``scan_out[0]_scan``), and the brackets do not survive the trip
through the SPEF, so power and IR could not run at all. The grid's stacks break V6.S and M8.S.5, as the
record of "Placement 1" suspected. The final netlist fails one testbench run (``rewrite_rate``, L2 lines that
differ from the model at a flush at cycle 5233) from every start, while the synthesized netlist passes and the
equivalence check proves the two equal, so the cause is not known yet.

Results
-------

======================= ========== ========== ========== ========== ========== =============== ==========
stage                   WNS core   WNS fabric hold       overflow   DRC        cells (area)    util.
======================= ========== ========== ========== ========== ========== =============== ==========
placement               -24.1      +72.4      not timed  not routed not routed 23,953 um2      57%
clock tree and repair   +7.3       +42.2      +10.0      not routed not routed 25,721 um2      61%
global route            not timed  not timed  not timed  883,434    not routed 25,721 um2      61%
detailed route (1 pass) -198.3     (both)     -29.2      883,434    876,508    17,293 um2      61%
======================= ========== ========== ========== ========== ========== =============== ==========

Slacks are in ps at the slow corner for setup and the worst of the corners for hold, and TNS is 0 after the
tree. The last row is sign-off's, on extracted wires, for both clocks together, with a setup TNS of -74.27 ns. Areas up to global routing are
the flow's design area (cells, taps and macros). The routed layout holds 116,922 cells without taps, fill and
macros, 17,293 um2, of which 4.8% are SLVT (12.0% after placement: the repair after the tree moved cells back to
LVT). Overflow is in tracks, and the DRC count is the router's.

Not checked
-----------

The sign-off checks clocks (port registers against their mean arrival), sdc, constrained, exceptions, routing,
record and goals did not finish, and power and IR could not run. Timing on routed wires and the drop on a routed
grid rest on a layout that is not routed. Every figure of the timing and deck checks above is a figure of this dirty
layout, not of the design. The SRAM paths rest on typical-only views and are estimates.
