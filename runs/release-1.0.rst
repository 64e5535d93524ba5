Release 1.0: the release run
============================

``make signoff THREADS=4 SIGNOFF_ARGS=--release`` and then ``make handoff THREADS=4`` ran in a fresh clone of
commit 4d62573 with an empty work folder. ``--release`` applies the release bars, under which nothing may be
open, and the run has no ``--record``, so the record check compared its figures with ``runs/signoff.csv``.
Against run head-1 the commit adds the design review items A1 to A8 and the documents they changed, the
testbench's checks of the L2 request rate and of the requests sent after a core reset, its first-request
delays, the testbench set-up tasks and the link model's merged reset rule, the hand-off models' derate fix
with their comparison against the block, the cell budget, and the new layout picture. The RTL, the constraints
and the layout scripts are those of head-1.

``make signoff`` exited 0 after 2 hours 2 minutes (18:14 to 20:16, of which the sign-off took 107 minutes), and
``make handoff`` exited 0 two and a half minutes later::

    SIGNOFF PASS mslsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff rc=0
    hand-off views: pass
    check_abstract: 48 figures agree
    make handoff rc=0

A first attempt from commit 9a8c780 was stopped after 12 minutes: its design check failed with ``bench/runs:
13 runs (at most 12)``, because the reset-delay measurement had its own run. Commit 4d62573 moved it into the
``core_reset`` run.

Layout and own checks
---------------------

The routed DEF has the same SHA-256 as release-4's and head-1's (3b0866cd...), and ``make signoff`` drew a
layout picture byte for byte the committed ``doc/layout.png``.

========================= ==================================================================
step                      result
========================= ==================================================================
synthesis                 99,984 standard cells and 14 macros, 13.90% SLVT
floorplan                 core 178.362 x 267.570 um set, utilization 53.0% reported
routed netlist            124,629 cells, 12.35% SLVT, 14 macros, none withdrawn (memory map
                          check on both netlists: PASS)
four-state reset          pass, and the eight two-state seeds
scan shift                16 chains, 25,147 flops read by name 17 times, 0 wrong, SCAN PASS
========================= ==================================================================

Sign-off
--------

Lines from the report, without their times::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       15 of 15 items passed
    PASS  rtl          6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed

The record check compared all 22 figures of ``runs/signoff.csv`` and found each unchanged, and every figure of
the report equals head-1's but the RTL simulation's run time. The goals read 49,669 um2 for the die (49,620 to
49,670), a hit latency of 8 cycles and a lane throughput ratio of 1.0. Setup is +36.4 ps (``func``, SS) and
+474.0 ps (``scan_shift``), hold +6.1 ps (FF), the clock slew 39.0 ps at the typical corner, the port registers
within 17.7 ps (``clk_core``) and 10.3 ps (``clk_fabric``) of their mean, the IR drop 2.50% on VDD and 2.28% on
VSS, the power 97.4 mW, coverage 99.5% of lines and 98.6% of branches, mutants 26 of 30 and 18 of 20. The size
check counts 99,119 cells without buffers and ties against its bound of 1.5 x 104,000.

Hand-off
--------

``make handoff`` wrote the views from this run's routed database and passed both checks. The hand-off check
found 2,381 pins in the netlist, the LEF and each model, both clocks marked, and the mean clock-to-output in
the order FF < TT < SS (291.5, 370.1 and 509.8 ps, with the delay arcs now derated). The model comparison
agreed on all 48 figures, the worst input and output of each interface and of the scan ports at each corner.
The largest differences, model less block, were +0.27 ps (SS, latest clock to output of ``l1_rsp_ready``) and
-0.50 ps (SS, earliest clock to output of ``rf_rsp_valid``), and 0.00 on every setup and hold figure. The models,
the LEF and the comparison are byte for byte those of the working-tree build in run record "Abstract 1".

Not checked
-----------

Sign-off does not judge antennas (the kit has no rules), the DRC deck's markers in the 19 rules that stock
blocks break too, or the windows it did not sample, and it treats the SRAMs as black boxes with typical-only
views, so every macro path, the power and the IR drop are estimates. The hand-off comparison covers the models'
setup, hold and clock to output in mode ``func``, not their minimum period, pulse width or the scan-shift mode.
