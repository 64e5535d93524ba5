Placement 2: placed timing within 5% of the period
==================================================

This run takes the committed RTL, with the full mask cache, through synthesis, the floorplan, scan and
detailed placement with 4 threads. Timing is read as in run "Placement 1": slow corner, ideal clocks, the
functional constraints (5% derates, 35 and 30 ps setup uncertainty), wires estimated from the placement, and no
timing repair yet. The targets for this stage were a worst setup slack of -59 ps on clk_core and -50 ps on
clk_fabric, 5% of each period. Both are met: clk_core ends at -14.6 ps on one endpoint and clk_fabric at
+75.9 ps.

Starting point
--------------

The scripts of "Placement 1" on the committed RTL gave -32.0 ps on clk_core and -59.8 ps on clk_fabric. The fabric
misses were the scan ports, which are timed in functional mode against 1000 - 765 - 30 = 205 ps, with the scan pins
on the south edge and the fabric chain ends far from them::

    u_l2_link.u_response_fifo.g_word[1].word[96]$_DFF_P_/QN (SDFHx1)   58.1
    scan_out[14]_buffer/Y (BUFx4_ASAP7_75t_L)   43.4 fF   64.9  122.9
    scan_out[14] (out)                                    141.9  264.8
    scan_out[14] (output)                 205.0  264.8  -59.8 (VIOLATED)

The scan inputs missed too, through a repair buffer on the long wire to the first flop (scan_in[15], -43.0 ps). The
worst core path ran from the tile index rows in the F2 register through the carry-save adders and a partly rippled
carry into the replay buffer, 22 gates, 10 of them full adders (FAx1), with 148 ps from clock to output at the
start because the stage flop (SDFHx1) drove 17.8 fF of wire.

Causes and fixes
----------------

Synthesis fills every path to the period by its own estimate of the wires. The synthesis script now builds paths as
if they were 5% slower (a derate of the layout estimate that stays inside synthesis). On its own this moved the
worst core path into the F1 half of the tile index, where a chain of full adders drove 10 to 11 fF of wire at each
carry output with slews up to 250 ps (-195.3 ps). The ASAP7 full adder comes in one weak size, so synthesis no
longer uses it and builds sums from majority and XOR gates, which come in stronger sizes. That cost 0.9% of
synthesized area and brought clk_core to -46.7 ps.

The scan pins of the two fabric chains now sit in the middle of the north edge, and every chain is stitched
from its own pins. The scan pins of each clock are placed in chain order along their edge, the strips of flops
go to the chains in the same order, and each chain starts at the flop nearest its scan_in pin and ends at the
flop nearest its scan_out pin. A synchronizer's first stage still travels with its second stage, so no chain
ends on one. The chain ends now lie 3 to 107 um from the core scan pins and 20 to 28 um from the fabric ones.
This moves four pins off the south edge, where the specification puts all scan pins (section "Floorplan" of the
design specification), because 205 ps is less than the wire from the south edge to the fabric logic takes.

The fabric flops were not where the plan puts them. Left free, global placement spread the response FIFO and the
fabric side of the L2 link as low as 35 um above the south edge. Every register on clk_fabric (1,626, of which 4
are reset synchronizer stages) is now kept in the north band by a region east of the west band. The worst
functional fabric path gained about 140 ps (to +349 ps), and the fabric clock tree will span one band instead of
most of the core.

With the band, the worst path started with an INVxp33 driving 20.5 fF of wire from a request skid flop, 192 ps
for one inverter, although the flow bars every xp cell. The stock floorplan step repairs setup before any cell is
placed, by wire-load model and before the list of barred cells is read. On this netlist it resized 28,934
cells, among them 14,079 flavour swaps, which left 266 of the 13,950 SLVT cells, and it put in 12,012 INVxp33.
The floorplan now only removes the synthesis buffers (REMOVE_ABC_BUFFERS), as timing-driven placement does
anyway. That took clk_core from -84.3 to -15.0 ps and left 16 register-file port flops beyond 20 um of their
pins instead of 89.

The stitching also removes the 16 tie cells that held the scan outputs low in the netlist, which the earlier
script left driving dead nets.

Results
-------

Each row adds its change to the row above, except the control row. Slacks in ps; "functional" is the worst
fabric path that is not a scan port.

=================================== ======== ========= =========== ========== ========= ===============
run                                 clk_core core TNS  clk_fabric  functional max delay RF flops > 20 um
=================================== ======== ========= =========== ========== ========= ===============
Placement 1, older netlist           -65.2   not read  -106.2      +178.5     +13.5     140, 121 um
same scripts, committed RTL          -32.0   -845.2    -59.8       +222.5     -10.9     111, 133 um
synthesis derate, chains from pins  -195.3   -813.3    +57.2       +217.5     +58.7     92, 73 um
no full adders                       -46.7   -812.7    +66.1       +190.1     +31.5     125, 91 um
fabric band                          -84.3   -1856.0   +72.9       +356.9     +32.5     89, 83 um
no repair at the floorplan           -15.0   -15.0     +76.1       +348.3     +54.2     16, 68 um
control: without the fabric band      +6.1    0.0      +91.6       +259.6     -29.0     118, 114 um
tie cells removed (final)            -14.6   -14.6     +75.9       +349.2     +54.4     15, 68 um
=================================== ======== ========= =========== ========== ========= ===============

The control run shows how far placement alone moves these figures: without the fabric band clk_core met by
6.1 ps and the reset bound on the register-file handshake outputs missed by 29 ps. The band was kept for the
floorplan and the fabric clock tree, not for a slack figure. No fabric path misses in any run since the pins
moved, and clk_fabric TNS is 0.

The one endpoint left on clk_core is the R5 stage itself, from the D4 line register through the sample select,
mask compare and fragment allocation to the A6 lane result, 22 gates. A third of the path goes to its first
three cells, an SDFHx1, an INVx1 and an AO32x1 on 17.7, 14.0 and 10.0 fF of wire::

    u_mask_cache.line_reg[158]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   17.7 fF  228.4  144.8  144.8
    _090923_/Y (INVx1_ASAP7_75t_SL)                              14.0 fF  169.0   90.6  235.4
    _102560_/Y (AO32x1_ASAP7_75t_SL)                             10.0 fF   89.1  112.8  348.2
    u_mask_cache.a6_lanes[58]$_DFF_P_/D   1114.9  1129.5  -14.6 (VIOLATED)

These are sizing misses that timing repair after the clock tree is there for. The scan ports of the core chains
meet their 376 ps with 236 ps to spare on the outputs and 256 ps on the inputs.

============================= ================ ================
figure                        start            final
============================= ================ ================
synthesized cells             80,766           84,258
synthesized area (macros in)  20,408.1 um2     20,725.9 um2
SLVT share of the netlist     11.9%            16.6%
core (floorplan, 53%)         167.0 x 250.6 um 167.9 x 251.9 um
placed cells without taps     99,771           100,500
placed cell area without taps 15,345 um2       15,568 um2
SLVT share after placement    11.9%            12.0%
utilization after placement   57%              57%
global placement overflow     0.100            0.098
============================= ================ ================

Synthesis now reports the clock missed by 42 ps in its own estimate. The miss is the reset synchronizer's path to
rf_rsp_valid, three gates that the derate lengthens and synthesis cannot shorten. The placed path has +63.7 ps, and
no other path was relaxed for it.

Checks
------

The equivalence proof no longer lets an unknown of the reference take any value, since the replay buffer's read
is defined for every pointer code now. It proved the final netlist equivalent to the RTL in 59 s on 4 threads.
The SLVT check passes at 16.6% of 84,244 cells and the memory map check at 14 macros. The floorplan check passes
104 of 105 items and fails on the four fabric scan pins, which it still expects on the south edge. A copy of the
check that expects the pins of chains 14 and 15 in the middle of the north edge passes 106 of 106 on the final
layout and fails on the start layout, whose fabric scan pins are on the south edge. The scan shift simulation passed on every chain of the final layout, 21,450 flops read by name
with 0 wrong.

The early sign-off run on the final DEF gave SIGNOFF PARTIAL in 7.7 minutes on 4 jobs, with lock, placement (taps
of all 100,500 cells), sdc, constrained and exceptions passed::

    PASS  exceptions   3 of 3 items passed, 455 s
    PASS  constrained  19 of 19 items passed, 456 s
    PASS  sdc          23 of 23 items passed, 459 s
    figures: timed_endpoints=91423 exceptions=16 excepted_endpoints=22878 max_delays_ns=1

Not checked
-----------

Hold, routing, congestion beyond the overflow of global placement, and the clock tree, including the skew of the
port registers. The two changes to synthesis were not tried apart on the final flow, so how much of the gain
each one brings alone is not known. Paths into and out of the SRAM macros rest on their typical-only views and
are estimates.
