Release 1.3: SRAM hold checks at 55 ps
======================================

The SRAM macros have typical-corner views only, and the constraints give them twice the derate of the cells.
Both modes set ``-early 0.90 -cell_delay``, ``-late 1.10 -cell_delay`` and ``-late 1.10 -cell_check`` on the
three macro cells, and no early ``cell_check`` factor. The timer takes a hold check on the early side, so it
used the early factor, which was unset and therefore 1.0. Every SRAM setup check grew from 50 to 55 ps, as
intended, and every SRAM hold check stayed at the view's 50 ps. Sign-off's constraint check asks only for the
derate on the delays, so it passed the files. Commit c7afc29 adds ``set_timing_derate -early 1.10 -cell_check``
on the same cells in ``func`` and ``scan_shift``. Nothing else changed in the build's inputs.

Release 1.2's layout under both constraint sets
-----------------------------------------------

A worktree of commit 1176daf (release 1.2's build inputs) rebuilt the routed DEF byte for byte (SHA-256
26264fd7...). Sign-off's slack check ran on it with the old constraints and, with the new ones copied in, again::

    signoff run signoff/mslsu.toml --only parasitics,slack --out build/signoff/slack-old
    figures: period_ns=1.176 setup_slack_ns=0.041299 hold_slack_ns=0.011386
    signoff run signoff/mslsu.toml --only parasitics,slack --out build/signoff/slack-new
    figures: period_ns=1.176 setup_slack_ns=0.041299 hold_slack_ns=0.009492

An STA query on those runs' database and fast-corner parasitics took the worst hold path into any of the 1,562
input pins of the 14 macros (``find_timing_paths -path_delay min -to`` those pins, one path an endpoint)::

    old constraints: endpoints 1562 worst hold slack 14.49 ps at
        u_mask_cache.u_tags.g_tag_macro[0].u_tags.g_128x64.u_macro/wd_in[53]
    new constraints: endpoints 1562 worst hold slack 9.49 ps at the same pin
        8.00  225.79   clock uncertainty
      -23.19  202.60   clock reconvergence pessimism
       55.00  257.60   library hold time

No SRAM input misses hold with the 55 ps checks, and that pin becomes the block's worst hold path (+9.49 ps,
from +11.4 ps at ``l2_rsp_data[87]``).

The rebuilt layout
------------------

The flow reads the constraints, so ``make`` builds a new layout from commit c7afc29. Synthesis and placement
come out the same (``3_place.def`` SHA-256 31bb9003... in both). The two hold passes then see the longer checks:

================================================ ============ ============
hold repair                                      release 1.2  release 1.3
================================================ ============ ============
clock-tree pass: ends, cells                     3,631, 4,671 3,719, 4,851
global-route pass: ends, cells                   556, 1,664   601, 5,999
hold-repair cells (``make check-hold-repair``)   9,847        10,872
at SRAM inputs                                   4,216        6,862
on scan steps                                    2,409        1,773
at ports                                         489          956
other                                            2,733        1,281
================================================ ============ ============

Run record-1.3 ran the checks whose figures can move on that layout (routed DEF SHA-256 169315cf...)::

    signoff run signoff/mslsu.toml --record --only parasitics,slack,placement,routing,power,ir,drc,clocks,
        electrical --out build/signoff/record
    N/A   record       8 figures were written to runs/signoff.csv, not compared
    figures: die_area_um2=49669 core_area_um2=47724 cell_area_um2=19327 wire_length_um=1.3373e+06
        power_mw=97.566 period_ns=1.176 setup_slack_ns=0.030252 hold_slack_ns=0.002039
    SIGNOFF PARTIAL mslsu (not signed off): 9 passed; not applicable: record; ...

======================= ============ ============ ==================================================================
figure                  release 1.2  release 1.3  cause
======================= ============ ============ ==================================================================
``setup_slack_ns``      0.041299     0.030252     the new routing after 1,025 more hold-repair cells
``hold_slack_ns``       0.011386     0.002039     input ``l1_rsp_id[5]`` into the reorder buffer's ``response_id[5]``
``cell_area_um2``       19,209.7     19,326.7     hold-repair cells
``power_mw``            97.5464      97.5662      hold-repair cells 0.17 mW (0.22 in release 1.2), SLVT 12.8%
``wire_length_um``      1,329,680    1,337,300    hold-repair cells
======================= ============ ============ ==================================================================

The worst SRAM-input hold of this layout is +7.66 ps at the fast corner of func (``wd_in[5]`` of bank 1's low
mask-data macro), from the same query. The block's five worst hold paths are +2.0 ps (``l1_rsp_id[5]``),
+3.5 ps (replay buffer into the L2 request FIFO), +3.9 ps (``l2_req_ready``), +5.8 ps and +5.9 ps, all at the
fast corner of func. They are above 0 but below the 4 to 6 ps by which flat timing at a parent has read hold
inside a block worse than the block alone.

The global-route hold pass shows where the margin went. The mask-data banks' data inputs now have a window of
setup and hold that is 5 ps narrower, and the pass fights the setup repair there (``5_1_grt.log``)::

    [INFO RSZ-0046] Found 601 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -24.042 | -4755.798 | ...u_high.g_256x128.u_macro/wd_in[95]
    [INFO RSZ-0032] Inserted 5999 hold buffers.
    [INFO RSZ-9481] The rows are packed where 272 fixes of hold want their cells: those that make way cost
        setup, and pass after pass is undone. Ends that meet hold get no more padding. ...
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The flow's own timing of the finished layout (``6_eco_setup.rpt``) then reads ``setup 30.2 ps, hold -3.3 ps``,
the hold figure at ``l1_rsp_id[5]``, against ``setup 29.5 ps, hold 13.1 ps`` for release 1.2. Sign-off's
extraction reads that end at +2.0 ps. The 15 ps margin is kept as a setting, and this layout ends inside it. The static drop on ``VDD`` rose from 12.19 to 14.44 mV at the same row end (2.06% of 0.7 V,
2.29% of 0.63 V), where the clock buffers of that corner draw more current; ``VSS`` stays 8.13 mV. Routed
cells went from 120,761 to 122,219 and the SLVT share from 11.2% to 12.8%. The drc check passed on its 107
windows.

``scan_en`` switching
---------------------

For the integration notes' rule on switching ``scan_en``, an STA query on run record-1.3's database read the
``func`` constraints without the case analysis on ``scan_en``, set an input delay of 0 on it for each clock in
turn, and reported setup and hold into every clock gate and scan flop::

    slow corner, clk_core setup:   scan_en ... u_l2_link.u_core_side.g_entry[1].u_gate.u_icg/SE
                                   1260.1 data arrival, 16.6 slack (MET)
    slow corner, clk_fabric setup: u_l2_link.u_fabric_side.u_response_gate.u_icg/SE, -133.6 slack
    slow corner, clk_core hold:    u_back_end.u_reorder_buffer.g_row[28].stored[42], -336.6 slack
    slow corner, clk_fabric hold:  138.3 slack (MET)
    fast corner, clk_core hold:    the same flop, -213.5 slack

So after a switch the next ``clk_core`` edge must come 1176 - 16.6 = 1159.4 ps later or more, the next
``clk_fabric`` edge 1000 + 133.6 = 1133.6 ps later or more, and the switch must come 336.6 ps after the last
``clk_core`` edge (213.5 ps at the fast corner). The same query on release 1.2's layout read a tree of 1.26 ns
and 11.9, -132.9 and -336.0 ps.

Reset delays for the interface document
---------------------------------------

The testbench runs ``core_reset`` and ``fabric_reset`` (commit 1176daf) print the delay from each release to the
first L2 request::

    SUMMARY first L2 request after rst_core_n rises: 27.408 to 28.360 ns over 17 resets, ... on an idle link
    SUMMARY first L2 request after rst_fabric_n rises: 17.700 to 20.700 ns over 27 resets, ...

Both release their reset a fixed time before the next edge of its own clock (0.706 ns for ``rst_core_n``,
0.7 ns for ``rst_fabric_n``), so counted from that edge the ranges are 26.70 to 27.65 ns and 17.0 to 20.0 ns.
The fabric cases hold no lone waiting fill that is the newest of the four ids, which leaves up to three core
cycles later. A measurement of the released RTL over 64 random-phase resets with such a fill read up to 21 ns
after the edge, and the interface gives 17 to 21 ns. The testbench does not check that upper figure.

Not checked
-----------

- Flat timing of the block inside a parent with the new constraints.
- DRC outside the drc check's 107 windows.
- Why the port end ``l1_rsp_id[5]``, away from the banks, was left under the margin.

First release run
-----------------

``make signoff THREADS=4 SIGNOFF_ARGS=--release`` started in a fresh clone of commit ed2c8d3 (the record above)
and rebuilt the routed DEF byte for byte (SHA-256 169315cf...). ``make handoff`` ran beside the sign-off and
failed its model comparison at the typical corner::

    FAIL TT: rf_rsp_valid output_min to clk_core, rise: model 297.21 ps, block 302.83 ps
    FAIL TT: rf_rsp_valid output_min to clk_core, fall: model 295.32 ps, block 299.84 ps
    check_abstract: 2 fault(s)

Two paths reach ``rf_rsp_valid``. The one of the worst hold slack starts at the return path's ``out_valid``
register and arrives at 299.84 ps with 7.29 ps of reconvergence credit; the earliest starts at the core reset
synchronizer and arrives at 295.54 ps with 12.81 ps of credit. The comparison took the first, and the model,
which has no such credit, gives the second. The model was right and the comparison was not: commit 89b3376
makes ``flow/abstract_timing.tcl`` take the extreme arrival over up to 50 paths to each output, after which the
typical corner read 297.45 / 295.54 ps there and all 17 figures agreed. The sign-off run was stopped after 15
minutes, and the release run started again from commit 89b3376. CI passed on commit ed2c8d3 with an empty HOME
in 10 min 39 s (4 passed, 0 failed).

Release run
-----------

``make signoff THREADS=4 SIGNOFF_ARGS=--release`` and then ``make handoff THREADS=4`` ran in a fresh clone of
commit 89b3376 with an empty work folder, from 00:26 to 01:25. The flow rebuilt the routed DEF byte for byte
(SHA-256 169315cf...), and the 74 figures of the sign-off report equal those of run record-1.3::

    PASS  slack        42 of 42 items passed, 480 s
    PASS  drc          3 of 3 items passed, 984 s
    PASS  ir           2 of 2 items passed, 1149 s
    PASS  clocks       16 of 16 items passed, 3037 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS mslsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ir_breakdown: OPEN, VDD drop 2.06 % of the supply at clkbuf_2_2__f_clk_core, above 1.50 %; listed ...
    ir_breakdown: PASS, VSS drop 1.16 % of the supply at u_back_end.u_reorder_buffer.g_macro\[1\]...
    hold_repair_count: OPEN, 10872 hold-repair cells, above 5000; listed in signoff/pending: ...
    make signoff rc=0
    check_abstract: 49 figures agree
    make handoff rc=0

The largest difference of a model from the block over every port is 0.76 ps (slow corner, earliest clock to
output of ``l1_req_addr[226]``). CI passed on a fresh clone of the same commit with an empty HOME, beside the
flow of this run: 4 passed, 0 failed, 11 min 29 s. The drawn ``doc/layout.png`` and ``doc/ir_map.png`` equal
the committed ones.
