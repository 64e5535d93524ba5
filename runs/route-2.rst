Route 2: scan chains in order, and a clean route
=================================================

This run takes the synthesized netlist of commit b3d7150, whose RTL is that of "Placement 2" and "Route 1",
through the whole flow again with the scripts of commits b2115b6 and e0027a5, 4 threads, and hands the routed
layout to the layout and timing checks of sign-off. It is not the same netlist bit for bit: the floorplan counts
13,976.5 um2 of cells with scan flops (core 167.076 x 250.560 um) where "Route 1" counted 14,199.4. It decided the cause of the congestion of "Route 1": the scan chains,
not the floorplan.

Cause
-----

After "Route 1" the placed nets were measured by the extent of their pins. Of 2.22 m of half-perimeter
wire, 1.85 m ran north and south, and 0.90 m of that was on 8,852 nets driven by slew buffers (``load_slew*``)
that placement's repair had put on long scan wires. Each scan input was some 70 um from the flop before it
in its chain, and the chains held 1.52 m of shift wire::

    load_slew10049 <- u_back_end.u_store_queue.g_macro[0].u_sram.held_rdata[2]/QN -> u_mask_cache.r5_lanes[26]/SI
    hops 21434 total 1515764 um, long (>20 um) 14761

The serpentine of ``flow/scan_stitch.tcl`` sorted each half strip by band and then again by position across
the strip. The second sort is stable, so it kept the band only as a tie-break, and each chain ran the full
height of the core up and down its 6 um wide half strip. Sorting by position first and by band second gives
the serpentine that the comment describes (commit b2115b6).

With short scan steps, the first tree of this run left hold repair with 14,189 endpoints below the margin, and
it stopped at its limit of 19,436 buffers. The flops next to each other in a chain sat on different leaves,
often behind different clock gates, whose arrivals differ by up to 40 ps at the fast corner, and the scan path
from QN to SI has only the flop's own 32 ps. ``flow/scan_order.tcl`` now takes each chain leaf by leaf after
the tree, before repair, keeping its flops and its ends: the steps between leaves fell from 14,417 to 2,534.

Results
-------

========================= ============== ============== ==============
stage                     Route 1        Route 2        
========================= ============== ============== ==============
placed wire (HPWL)        2.27 m         0.72 m
repair before the tree    about 9,000    43 buffers
placed WNS (core/fabric)  -24.1 / +72.4  +51.1 / +76.6   ps, ideal clocks
hold buffers at the tree  12,182         8,589           plus 2,363 at global route
global route usage        84.3%          30.1%
global route overflow     883,434        0               tracks; 1,892 over the adjusted capacity, all with free tracks
global route wire         3.25 m         1.19 m
detailed route            stopped        0 violations    36 s
setup / hold (flow)       not timed      +42.9 / +8.5    ps, extracted, both clocks
========================= ============== ============== ==============

The tree, from ``flow/report_tree.tcl`` on the database of the tree step: clk_core reaches its registers
320.5 to 368.5 ps after the pin at the slow corner (48.0 ps of skew) and its 1,778 port registers within 19.8
ps of their mean (17.3 ps at the fast corner), against 58.8 ps allowed. clk_fabric reaches its registers
269.1 to 285.5 ps after the pin, and its 558 port registers lie within 9.7 and 6.7 ps of their mean, against
50.0 ps. This report was run on the saved database after the run, since the script was written after it.

Sign-off
--------

The layout and timing checks were run on the routed DEF and GDS (``--only``, output ``layout-A``). The RTL in
the working tree already had the pixel mask port of the next commits, so the checks that simulate the final
netlist could not run::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    6 of 6 items passed
    PASS  macros       15 of 15 items passed
    PASS  crossings    6 of 6 items passed
    FAIL  lvs          7 of 9 items passed
            fail pending/shorts: nothing fails under the pending row mslsu:lvs:shorts: remove the row
    FAIL  drc          3 of 13 items passed
            fail pending/rule/V6.S.1-2-3: nothing fails under the pending row mslsu:drc:rule/V6.S.1-2-3: remove the row
    FAIL  routing      6 of 7 items passed
    OPEN  power        error run: the final netlist lacks the RTL's ports l2_req_mask
    OPEN  clocks       error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    figures: die_area_um2=43685 core_area_um2=41863 cell_area_um2=16023 wire_length_um=9.7924e+05
             period_ns=1.176 setup_slack_ns=0.04344 hold_slack_ns=0.006262

The FAIL lines of lvs, drc, routing, parasitics, slack and electrical are only the rows of ``signoff/pending``
that nothing fails under any more: the layout has no short, open or DRC marker, and the V6 and M8 spacing
faults that "Route 1" blamed on the grid were the congested route's. Setup slack is +79.1 ps in ``func`` at SS
and hold +6.3 ps at FF, +485.8 and +6.3 ps in ``scan_shift``.

The timing audit behind the clocks, sdc and constrained checks traces every port on its own. It had done
3,877 of its 4,746 port searches at the slow corner when its time ran out, so ``patience`` is now 6 (commit
7860ae2). A first guess, that a reference pin behind a clock gate made a search endless, was tested by giving
the port budgets as numbers; the audit was no faster, and the constraints were left as they were.

Not checked
-----------

Power, IR drop, the clock check, the constraint checks, gatesim and every function check: this is the old
netlist, and the RTL had moved on. The SRAM paths rest on typical-only views and are estimates.
