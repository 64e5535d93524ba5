Placement 1: floorplan, scan and first placement
===============================================

This is the first layout of the full netlist, taken through the floorplan, scan insertion and placement with
4 threads. The fixes below were found on the netlist of 83,995 cells. The last run is on the newer netlist of
81,240 cells (21,311 registers and 14 macros in both), which synthesis wrote during this work. Timing is read
at the slow corner with ideal clocks, the functional constraints (5% derates, setup uncertainty) and wires
estimated from the placement, before any timing repair.

Floorplan
---------

On the newer netlist the cells take 13,945.9 um2 with every flop counted as its scan twin, and the macros
8,212.9 um2. At 53% the core is 41,809 um2, 166.968 x 250.560 um (die 171.288 x 254.880 um with a 2.16 um
margin). The regions come out at one cell density of 46.0%, with each macro input counted as five hold
buffers and each interface port as one buffer:

====== ========= ========== ======== ========
region cells um2 macros um2 width um x um
====== ========= ========== ======== ========
west       753.7        0.0    7.290    2.160
front     3876.4      856.4   41.310    9.450
data      3036.3     6425.2   57.942   50.760
back       709.6        0.0    6.858  108.702
east      4424.9     2447.4   53.568  115.560
north     1983.7        0.0   25.920  (height)
====== ========= ========== ======== ========

The data channel between the low and high bank halves is 22.3 um, and 29.9 um are left east of the reorder
buffer. The east region is wider than the plan's first estimate, because the L1 request queue and the reorder
buffer's own rows hold about 7,200 flops.

Causes and fixes
----------------

The first placement left 241 register-file port flops more than 20 um from their pins, up to 114 um. They were
request data flops that global placement pulled east toward the store converters. The port flops now have a
fence in the west band (region ``rf_port_band``), which also took the worst functional core path from -26 ps
to +16 ps. The pins are placed from the placement without pins, so about a hundred flops still sit 20 to
120 um from their pin along the edge, all with more than 180 ps of slack.

The reset bound of one fabric period leaves 235 ps for the register-file handshake outputs, which the reset
reaches from the south edge::

    rf_req_ready (output)                 235.0  367.7 -132.7 (VIOLATED)
    rf_rsp_valid (output)                 235.0  325.7  -90.7 (VIOLATED)

The reset-gated ready and valid outputs of the register-file and L1 interfaces now sit at the south end of
their edges, and these paths pass with 13 to 33 ps.

The functional constraints time the scan ports like the register-file ports (765 ps outside). On clk_fabric
that leaves 205 ps, and the two fabric chains lie in the north band, about 230 um from the scan pins::

    u_l2_link.u_response_fifo.u_rd_pointer_sync.q[0]$_DFF_P_/QN     101.3
    scan_out[14]_buffer/Y (BUFx4_ASAP7_75t_L)                        ...
    scan_out[14] (output)                 205.0  289.2  -84.2 (VIOLATED)

A buffer every 50 um made it worse (-185 ps), because a BUFx4 costs about 55 ps at this corner, and was taken
out again. The chains now start and end at the end of their strip nearest the scan pins, and a BUFx4 at the
chain's end drives the wire. The rest is left to the repair after the clock tree, on the upper layers. It is
a question for the constraints whether the scan ports need this budget in functional mode, where scan_en is 0.

Global placement's repair already builds a tree for scan_en (882 buffers in the first run), so the stitching
script, which builds one where more than 24 loads are left on the port's net, adds none. The half-density
strips that keep room for the hold buffers at the macro pins (11 to 33% full after global placement, against
55 to 62% next to them) are removed before detailed placement, which otherwise fails on the taps under them
(DPL-0033).

Results
-------

================================================ ============ =========== ========= ==============
run                                              clk_core     clk_fabric  max delay RF flops > 20 um
================================================ ============ =========== ========= ==============
first placement                                  -35.1 (scan) -198.6      not read  241, 114 um
west band, chain ends near the pins              -7.4 (scan)  -117.7      -132.7    129, 128 um
handshake outputs at the south ends              -31.1        -128.7      +32.9     94, 91 um
scan port wires buffered every 50 um             -64.2 (scan) -185.4      +32.9     92, 91 um
BUFx4 at the chain ends                          -33.3        -84.2       +32.8     93, 91 um
the same scripts on the newer netlist            -65.2        -106.2      +13.5     140, 121 um
================================================ ============ =========== ========= ==============

Slacks are in ps; "scan" marks a scan port path as the worst. On clk_fabric the worst path is a scan port in
every run; the worst functional fabric path has +178.5 ps (fifth run).

In the fifth run the worst core path runs from ``u_mask_cache.d4_line[10]`` through the write buffer line
compare and the drain data select, 21 gates, to ``wd_in[30]`` of the bank 0 high macro, whose last NAND2
drives a long wire to the pin (-33.3 ps). The targets of -59 ps on clk_core and -50 ps on clk_fabric were met
there, but for the fabric scan ports.

On the newer netlist the worst core path is logic alone: from ``u_front_end.stage[74]`` through 38 gates in
SLVT, 14 of them FAx1 carries of a ripple adder, to the tile index in
``u_front_end.u_replay_buffer.slots[*].value[38]`` and ``u_mask_cache.t3_line[34]`` (-65.2 ps, 164 endpoints
below 0). The wires add little, so this is for synthesis (a faster adder for the tile index) rather than for
placement.

The chains hold 1,405 or 1,406 flops on clk_core and 811 on clk_fabric, 0.1% and 0% apart within a clock. The
fabric chains are 42% shorter than the core chains, since the fabric clock has 1,622 scan flops. After detailed
placement the block has 99,351 cells (15,277 um2, 12.6% SLVT) and 57% utilization with taps and macros. The
whole run, floorplan included, took about 3 minutes, of which global placement 56 s.

The density map (``3_density.rpt``) and the picture show cells at 55 to 65% where placed, at the target
density of 0.60. A pocket of about 40 x 45 um in the south-east corner below the register files and the west
half of the north band stay nearly empty, so the L1 request queue does not use the room above and below the
register-file columns as planned.

``signoff run --early`` on the fifth run's DEF gives SIGNOFF PARTIAL with lock, placement (taps, all 102,563
cells), sdc, constrained and exceptions passed, in 9.5 minutes on 4 cores. ``scripts/check_floorplan.py``
passes on both layouts (105 checks). It fails on a copy of the DEF with the low half of bank 0 in R0 instead
of MY (orientation and hold buffer strip) and on a chain list with two flops swapped.

Not checked
-----------

Hold, the power grid's drop, the grid against the rule deck (the V6 cut pitch and the 45 nm from the 0.1 um
M8 straps to the stacks were checked by hand only) and routing. Congestion is known only from global
placement's estimate (top 1% of bins at 0.97 of the target). The early sign-off run was not repeated on the
newer netlist.
