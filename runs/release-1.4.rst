Release 1.4: straps at the row ends
===================================

Release 1.4 is attempt 8 of ``runs/grid-1.rst``: release 1.3 with a strap of a net just inside each row end
whose nearest strap of that net on the rows' side is over 6 um away (commit 0837df7). The RTL, the constraints,
the testbench, the other flow steps and the hold margin are those of release 1.3.

Record run
----------

Run record-1.4 ran, in the trial worktree of attempt 8 (routed DEF SHA-256 449f5d3d..., which commit 0837df7
builds too; the worktree's ``flow/pdn.tcl`` differed from the commit's in one message and the warning only), the checks whose figures the record holds::

    signoff run signoff/mslsu.toml --record --only placement,parasitics,slack,power,routing --out
        build/signoff/record
    N/A   record       8 figures were written to runs/signoff.csv, not compared
    figures: die_area_um2=49669 core_area_um2=47724 cell_area_um2=19079 wire_length_um=1.324e+06
        power_mw=97.291 period_ns=1.176 setup_slack_ns=0.043323 hold_slack_ns=0.009723
    SIGNOFF PARTIAL mslsu (not signed off): 5 passed; not applicable: record; ...

The ir and drc checks had passed on the same layout in the run before it (attempt 8 in ``runs/grid-1.rst``).

======================= ============ ============ ==================================================================
figure                  release 1.3  release 1.4  cause
======================= ============ ============ ==================================================================
``setup_slack_ns``      0.030252     0.043323     now the front end into ``u_mask_cache.t3_info[34]``; was ``scan_in[14]``
``hold_slack_ns``       0.002039     0.009723     the L2 request FIFO into the L1 request port's register
``cell_area_um2``       19,326.7     19,078.9     2,040 fewer hold-repair cells
``power_mw``            97.5662      97.2910      fewer hold-repair and SLVT cells, a smaller clock tree (5.43 mW)
``wire_length_um``      1,337,300    1,323,950    the new placement
======================= ============ ============ ==================================================================

``scan_en`` switching
---------------------

The STA query of ``runs/release-1.3.rst`` ran on the sign-off database of attempt 8, the release 1.4 layout, at
the slow and fast corners::

    slow corner: tree up to 1419.2 ps; clk_core setup slack -158.5 ps, clk_fabric -242.7 ps;
                 clk_core hold -323.8 ps, clk_fabric hold +100.8 ps
    fast corner: clk_core hold -197.7 ps

So after a switch the next ``clk_core`` edge must come 1176 + 158.5 = 1334.5 ps later or more, the next
``clk_fabric`` edge 1000 + 242.7 = 1242.7 ps later or more, and the switch must come 323.8 ps after the last
``clk_core`` edge (197.7 ps at the fast corner), which the integration notes round up. The worst SRAM-input hold
of this layout is +11.86 ps (``wd_in[56]`` of tag macro 0), from the same query as in release 1.3.

Release run
-----------

``make signoff THREADS=4 SIGNOFF_ARGS=--release`` and then ``make handoff THREADS=4`` ran in a fresh clone of
commit b33dc0f with an empty work folder, from 02:00 to 03:04. The flow rebuilt the routed DEF byte for byte
(SHA-256 449f5d3d...), and every figure of the sign-off report that the attempt-8 run had also measured is
equal::

    PASS  slack        42 of 42 items passed, 504 s
    PASS  drc          3 of 3 items passed, 998 s
    PASS  ir           2 of 2 items passed, 1287 s
    PASS  clocks       16 of 16 items passed, 3275 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS mslsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ir_breakdown: PASS, VDD drop 1.24 % of the supply at u_back_end.u_store_queue.g_macro\[2\]...
    ir_breakdown: PASS, VSS drop 1.16 % of the supply at u_back_end.u_reorder_buffer.g_macro\[1\]...
    hold_repair_count: OPEN, 8832 hold-repair cells, above 5000; listed in signoff/pending: ...
    make signoff rc=0
    check_abstract: 48 figures agree
    make handoff rc=0

The port registers' spread from their mean clock arrival is at most 11.5 ps on ``clk_core`` and 4.8 ps on
``clk_fabric``, and the clock slew 39.4 ps. The largest difference of a model from the block over every port is
0.74 ps (slow corner, earliest clock to output of ``l1_req_addr[266]``). CI passed on a fresh clone of the same
commit with an empty HOME, beside the flow of this run: 4 passed, 0 failed, 12 min 35 s. The drawn
``doc/layout.png`` and ``doc/ir_map.png`` equal the committed ones.

Not checked: flat timing in a parent, DRC outside the drc check's 107 windows.
