Runs
====

Every run that decided something, under the name of its record. Slacks and TNS are in ps at the slow corner,
given as clk_core / clk_fabric. Runs that stop at placement are timed with ideal clocks and placement wires,
before any timing repair, and have no hold or DRC figures yet. Cell counts and areas are placed standard cells
without taps and macros.

============================ ========== ============ ================== =============== =============== =========== ========= ========== ========== =======
run                          date       commit       stage reached      WNS             TNS             hold        overflow  DRC count  cell area  cells
============================ ========== ============ ================== =============== =============== =========== ========= ========== ========== =======
placement-1                  2026-12-20 6a7879c      detailed placement -65.2 / -106.2  not recorded    not checked not read  not routed 15,277 um2 99,351
placement-2, start           2026-12-20 8ea1974      detailed placement -32.0 / -59.8   -845.2 / -126.1 not checked 0.100     not routed 15,345 um2 99,771
placement-2                  2026-12-20 ef74093      detailed placement -14.6 / +75.9   -14.6 / 0       not checked 0.098     not routed 15,568 um2 100,500
route-1, tree                2026-12-20 ef74093      clock tree, repair +7.3 / +42.2    0 / 0           +10.0       -         not routed 25,721 um2 -
route-1                      2026-12-20 ef74093      detailed route (1) -198.3 (both)   -74,270 (both)  -29.2       883,434   876,508    17,293 um2 116,922
route-2                      2026-12-20 e0027a5      final, sign-off    +79.1 (both)    0 (both)        +6.3        0         0          16,023 um2 -
release-2                    2026-12-20 fc7bdf5      sign-off (part)    +62.1 (both)    0 (both)        +4.2        0         0          -          122,016
release-3                    2026-12-20 e4c25d2      sign-off (whole)   +44.6 (both)    0 (both)        +4.2        0         0          19,323 um2 122,016
release-4                    2026-12-20 a0095a3      SIGNOFF PASS       +36.4 (both)    0 (both)        +6.1        0         0          19,521 um2 124,629
head-1                       2026-12-20 7228ba7      SIGNOFF PASS       +36.4 (both)    0 (both)        +6.1        0         0          19,521 um2 124,629
release-1.0                  2026-12-20 4d62573      SIGNOFF PASS       +36.4 (both)    0 (both)        +6.1        0         0          19,521 um2 124,629
hold-1, attempt 5            2026-12-21 (trial)      detailed route     +21.4 (both)    0 (both)        +7.8        0         0          -          119,924
hold-1, attempt 11           2026-12-21 (trial)      final              +31.6 (both)    0 (both)        +8.2        0         0          -          120,242
record-1.1                   2026-12-21 e538170      sign-off (part)    +39.5 (both)    0 (both)        +9.4        0         0          19,125 um2 120,242
release-1.1                  2026-12-21 1678aa0      SIGNOFF PASS       +39.5 (both)    0 (both)        +9.4        0         0          19,125 um2 120,242
grid-1, attempt 1a to 1c     2026-12-21 (trial)      global route       -               -               -           stopped   not routed -          -
grid-1, attempt 2            2026-12-21 (trial)      final              +30.1 (both)    0 (both)        +9.3        0         0          -          121,408
grid-1, attempt 3            2026-12-21 (trial)      final              +17.6 (both)    0 (both)        +5.6        0         0          -          120,015
grid-1, attempt 4            2026-12-21 (trial)      final              -13.1 (both)    -76.4 (both)    +10.5       0         0          -          118,954
grid-1, attempt 5            2026-12-21 (trial)      final              -10.6 (both)    -36.9 (both)    0.0         0         0          -          119,272
grid-1, attempt 5, ECO       2026-12-21 (trial)      sign-off slack     +55.5 / +24.7   0 (both)        +0.8        0         0          -          119,272
record-1.2                   2026-12-21 9378dfc      sign-off (part)    +24.7 (both)    0 (both)        +0.8        0         0          19,010 um2 119,272
record-1.2b                  2026-12-21 7af77a7      sign-off (part)    +40.4 (both)    0 (both)        +0.8        0         0          19,010 um2 119,272
release-1.2, first run       2026-12-21 b1e831f      sign-off, drc FAIL +40.4 (both)    0 (both)        +0.8        0         24         19,010 um2 119,272
grid-1, attempt 6            2026-12-21 (trial)      final              +30.3 (both)    0 (both)        +13.1       0         0          -          120,761
record-1.2c                  2026-12-21 a8ef133      sign-off (part)    +41.3 (both)    0 (both)        +11.4       0         0          19,210 um2 120,761
release-1.2                  2026-12-21 ad910b5      SIGNOFF PASS       +41.3 (both)    0 (both)        +11.4       0         0          19,210 um2 120,761
slack-1.3, release 1.2       2026-12-22 1176daf      sign-off (part)    +41.3 (both)    0 (both)        +9.5        -         -          -          120,761
record-1.3                   2026-12-22 c7afc29      sign-off (part)    +30.3 (both)    0 (both)        +2.0        0         0          19,327 um2 122,219
release-1.3, first run       2026-12-22 ed2c8d3      hand-off FAIL      -               -               -           0         -          -          122,219
release-1.3                  2026-12-22 89b3376      SIGNOFF PASS       +30.3 (both)    0 (both)        +2.0        0         0          19,327 um2 122,219
grid-1, attempt 8            2026-12-22 (trial)      sign-off (part)    +43.3 (both)    0 (both)        +9.7        0         0          -          120,487
record-1.4                   2026-12-22 0837df7      sign-off (part)    +43.3 (both)    0 (both)        +9.7        0         0          19,079 um2 120,487
release-1.4                  2026-12-22 b33dc0f      SIGNOFF PASS       +43.3 (both)    0 (both)        +9.7        0         0          19,079 um2 120,487
============================ ========== ============ ================== =============== =============== =========== ========= ========== ========== =======

The start row of placement-2 is the placement-1 scripts on the RTL with the full mask cache. On clk_fabric the
misses of the first two rows are scan ports only; the worst functional fabric paths had +178.5 and +222.5 ps.

The route-1 rows are the placement-2 scripts with the route settings and the macro track hook; the tree row's
area is the flow's design area with taps and macros, and its slacks are on estimated wires after repair. The
detailed route ran one pass on a congested global route, and its figures are the sign-off run's on that
unfinished layout (``runs/route-1.rst``).

The route-2 row is the same netlist with the scan chains in serpentine and clock leaf order; its slacks, hold
and area are sign-off's on the routed layout (``runs/route-2.rst``), and the cell area is sign-off's figure.

The release-2 row is the frozen RTL built from a clean checkout by ``make signoff``; its slacks and hold are
sign-off's, extracted, at the slow and fast corners, and its cell count is the routed netlist's. Its sign-off run
was stopped before the timing audit had finished (``runs/release-2.rst``).

The release-3 row is the same layout, whose sign-off ran to its end; its one failure was the clock slew at the
typical corner, on the register leaves that also drove a 1R1W macro's clock pins (``runs/release-3.rst``). Its
setup figure is sign-off's ``setup_slack_ns``, the worst of every path group (a ``clk_fabric`` scan port). The
release-2 row gave the first path of the timing report, the reset's bound from ``rst_core_n`` to ``rf_req_ready``
(+62.1 ps, the same in release-3), which was not the worst path. The cell area is sign-off's figure.

The release-4 row is release-3 with a leaf buffer for each SRAM and a hold margin of 15 ps, and it gave SIGNOFF
PASS (``runs/release-4.rst``).
The head-1 row is the same layout with the outline of the RTL freeze set in the floorplan, the outline goal
in the limits and nothing pending. Its sign-off compared every recorded figure and found each one unchanged
(``runs/head-1.rst``).
The release-1.0 row is the release run: the same RTL, constraints and layout scripts under the release bars,
with the testbench's new checks and the hand-off models' derate fix, and ``make handoff`` after it
(``runs/release-1.0.rst``).
The hold-1 rows are trial builds of the hold-repair recovery, timed by the router's own extraction at the slow
and fast corner (``runs/hold-1.rst``); attempt 11 is the adopted flow, which the later rows rebuilt byte for byte.
The record-1.1 row is a sign-off run of the checks whose figures moved, with ``--record``, and the release-1.1 row
the release run of the same layout, with ``make handoff`` after it (``runs/release-1.1.rst``).

The grid-1 rows are trial builds of the power-grid attempts of release 1.2, timed by the router's own extraction
(``runs/grid-1.rst``); the ECO row is sign-off's slack check on attempt 5 after the first version of the setup
ECO, at the slow corner of func for setup and the fast corner for hold. The record-1.2 rows are the record runs
of release 1.2 before and after the ECO took in the delay cells, the first release run of that layout stopped
after its drc check failed (its DRC count is the rule deck's markers of the failing rule, where the other rows
count the router's violations), record-1.2c is the record run of attempt 6, which fixed it, and release-1.2 the
release run of that layout, with ``make handoff`` after it (``runs/release-1.2.rst``).
The slack-1.3 row is sign-off's slack check on release 1.2's layout, rebuilt byte for byte from commit 1176daf,
with the constraints of commit c7afc29 copied in, whose SRAM hold checks are 55 ps. Record-1.3 is the record run of the layout that the flow
builds with those constraints. The first release run of it was stopped after ``make handoff`` failed on the
model comparison's own measure, and release-1.3 is the release run after that fix (``runs/release-1.3.rst``).
Attempt 8 of grid-1 is the row-end straps on release 1.3's constraints, timed by sign-off's parasitics, slack,
power, ir, drc and routing checks; record-1.4 and release-1.4 are its record and release runs
(``runs/release-1.4.rst``).
The overflow column counts the gcell edges short of tracks when global routing ends; the tracks over the
adjusted capacity on edges that still have free tracks are in each run's record.

``runs/signoff.csv`` is generated: the sign-off command wrote it with ``--record`` in run release-4 and rewrote
it in runs record-1.1, record-1.2, record-1.2b, record-1.2c, record-1.3 and record-1.4, and a later whole run holds its main figures
to it.
