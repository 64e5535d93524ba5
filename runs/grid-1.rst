Grid 1: a power grid that leaves the chip its share of the IR budget
====================================================================

Release 1.1's static drop from the block's M9 pins is 2.50% (17.5 mV) on VDD and 2.28% (16.0 mV) on VSS (run
release-1.1, sign-off ir check, typical corner, 0.7 V, the specification's macro estimates). The target of
release 1.2 is at most 1.5% on each rail, so that the chip keeps at least 1.5% of the specification's 3%.

Where the drop is
-----------------

``scripts/ir_breakdown.py`` reads sign-off's ``ir/NET.current.csv`` and ``ir/NET.voltage.csv`` with the routed
DEF and the macro LEFs. It rebuilds the solver's resistor network from the layout, gives each resistor the drop
that its listed current makes across it, and finds the drop of each node as the shortest path from the M9 pins
over those drops, which for a grid fed from ideal sources with only loads is exactly the node's voltage. The path
that it returns is the one that carries the current, so its drops can be added up by conductor. The script
checks itself against sign-off's voltage file and fails when they differ by more than 5%. On release 1.1 the
largest difference over all 273,131 terminals was 1.9 uV. Seen to fail on a corrupted line, a short line, a
missing file, an empty file, a wrong header and the other rail's voltages given for VDD.

Release 1.1, VDD (``make ir-report IR_DIR=`` the release run's ``ir`` folder)::

      rank   drop mV  supply %  sign-off mV  kind                      location um           instance
         1    17.469      2.50       17.471  macro fakeregfile_64x64   (140.116, 136.224)    u_back_end.u_store_queue.g_macro\[2\]...
         5    16.785      2.40       16.787  macro fakeregfile_64x64   (150.644, 107.328)    u_back_end.u_reorder_buffer.g_macro\[1\]...
         9    15.575      2.23       15.576  logic                     (134.136, 169.290)    clkbuf_4_11__f_clk_core

==================== ======================= ======================= ======================= =======================
conductor            VDD register file (mV)  VSS register file (mV)  VDD rail end (mV)       VSS rail end (mV)
==================== ======================= ======================= ======================= =======================
M9                   0                       0                       0                       0
V8, V7, V6           2.80 (4 cuts each)      2.65 (4 cuts each)      0.80 (2 cuts each)      0.65 (2 cuts each)
V5                   5.82 (1 cut)            5.51 (1 cut)            0.83 (1 cut)            0.68 (1 cut)
V4                   1.46 (4 cuts)           1.38 (4 cuts)           0.42 (2 cuts)           0.34 (2 cuts)
M4 (macro pin)       7.40 (2.96 um)          6.44 (2.72 um)          0                       0
V3, V2               0                       0                       1.22 (2 cuts each)      0.99 (2 cuts each)
M2 rail              0                       0                       2.10 (1.94 um)          3.09 (2.16 um)
V1                   0                       0                       2.13                    0.84
M1 rail              0                       0                       8.07 (5.09 um)          8.05 (4.91 um)
total                17.47                   15.98                   15.58                   14.63
==================== ======================= ======================= ======================= =======================

The worst VDD instance is store-queue register file 2, the worst VSS one reorder-buffer register file 1, and the
worst logic on each rail a clock buffer where a row ends at a register-file column: ``clkbuf_4_11__f_clk_core``
left of the store queue (134.1, 169.3) and ``clkbuf_4_8__f_clk_core`` right of the reorder buffer (156.5, 172.3).
The M9 straps add nothing, since the whole of each strap is a block pin and so a source. The limit is local:

- Each register file (8.36 um wide) has 18 VDD and 19 VSS M4 pins, and the solver ties the macro's current to the
  middle of each pin. One M9 strap of each net crosses it, 2.4 to 3.0 um off the pin's middle, so every pin's
  0.49 mA runs through one stack and then along 0.096 um of M4 (15 ohm), 42% of the drop. The stack's V5 layer
  has one cut, since the platform's via rule for V5 spaces cuts 0.308 um apart to keep routed vias single, and
  that cut is 34% of the drop. Each register file draws 8.9 mA (6.2 mW: 4.7 mW of Liberty power and the
  specification's 1.5 mW).
- A row that ends at a macro column is fed from one side only. Between the last M9 strap of a net and the row's
  end lie up to 8.4 um of rail, 0.018 um of M1 and M2 (28 ohm/um together), and the clock buffers of the tree and
  of the SRAM clocks sit at these ends. The rails are two thirds of the drop there.

Current into each M9 pin (``scripts/ir_pin_currents.py``): 139 mA on each rail in all, 36.4 mA into the VDD strap
over the store queue and 36.3 mA into the one over the reorder buffer; the rest is under 16 mA a strap.

Attempts
--------

Each attempt ran the whole flow from the floorplan in its own work folder, four threads, and then sign-off's power
and ir checks on its own (``signoff run signoff/mslsu.toml --only ir,power --out build/signoff/ir``). Global
route figures are those of the first global route; resources are the router's original resources per layer,
which fall by the tracks the grid takes. Slacks are the router's own at the final step (slow corner, clk_core
and clk_fabric together; sign-off has read 8 ps more setup on release 1.1).

1. **Stacks in the middle of every macro's pins** (1a with release 1.1's M9, 1b and 1c with the M9 pitch of 3 and
   4). M8 straps 0.3 um wide over each M4 power pin of every macro, fed by V8 where the M9 straps cross them, and
   a 12-column stack from M8 to M4 in the middle of each pin. All three stopped at global route with edges short
   of tracks at (114.0, 120.8) um, below the middle of bank 0's high macro (119%, 118%, 116%): the 220 stacks
   along the 84 um macro's middle cut off the vertical routes across it (82 tracks over capacity there against
   19 in release 1.1). The register-file columns lost all of their overflow (83 tracks to 0). Kept for the
   register files only; the SRAMs have 110 and 29 pins a net and keep release 1.1's stacks.
2. **Register files only**, M9 as release 1.1. Register files from 17.5 / 16.0 mV to 9.3 / 8.7 mV, block 1.99% /
   1.49%: the worst are now rail ends, 13.9 mV at ``clkbuf_5_27__f_clk_core`` left of the store queue, where 5.8
   of 13.9 mV was M2 over 3.9 um and 3.0 mV M1. Global route 3,422 tracks over capacity (release 1.1: 3,350),
   resources within 0.3%. Setup +30.1 ps, hold +9.3 ps, 9,673 hold-repair cells (target 9,190), power 97.416 mW
   (target 97.3).
3. **2 with M9 straps of each net every 5.4 um** (2.7 um apart), stacks of two columns as before. 1.35% / 1.12%.
   The doubled stacks took 1.7 to 5.6% of M3 to M7 (M6 from 1,281,590 to 1,209,537 tracks) and global route
   left 4,769 tracks over (M6 4,432), tightest in the bank channel (88.9, 106.0) at 104%. Setup +17.6 ps on a
   fill path into bank 1's high macro, hold +5.6 ps, 8,685 hold-repair cells, power 97.40 mW.
4. **3 with one-column stacks**, as many cuts per area as release 1.1. 1.31% / 1.12%, M3 +0.8%, M6 -4.9%, global
   route 4,153 tracks over (M6 3,898), tightest (96.9, 112.9) in the bank channel at 105%. Setup -13.1 ps into
   ``wd_in[96]`` of bank 0's high macro, through an HB4 of the tree's hold repair; 8,497 hold-repair cells, power
   97.112 mW.
5. **2 with the 5.4 um pitch east of the mask-data banks only** (``flow/pdn.tcl``). The rows that end at the
   register-file columns and at the banks' east edge are in that region; the bank channel, which attempts 3 and
   4 crowded, keeps release 1.1's straps, and so does the whole pattern west of 123.86 um. 1.16% / 1.11%. Global
   route 3,569 tracks over (M6 3,226), tightest (125.4, 100.3) at 108%, beside the watched area of release 1.1,
   (127.7, 102.6), which had no gcell over; resources M3 -1.0%, M4 -0.6%, M5 -1.4%, M6 -1.7%, M7 -1.4%. Routed
   with no violation. 7,831 hold-repair cells, 119,272 cells, power 97.076 mW. Setup -10.6 ps, on the same
   path as attempt 4 (``wd_in[96]``, now through an HB3 and an HB2 put in by the tree's hold repair, 106 ps).
   Adopted with the setup ECO below.

In attempts 4 and 5 the router took its global-route setup repair back, since timed in full it ended worse
than it began, as in attempts 3, 8 and 10 of ``runs/hold-1.rst``. Attempt 5 went into detailed routing at
-59.8 ps on 280 ends of the mask-data fill paths and came out at -10.6 ps. The repair's SLVT cells went with it,
which is why the routed share of SLVT cells is 2.5% (2.8% after the ECO) against 10.7% in release 1.1. ``flow/eco_setup.tcl``, in the final step on the routed and filled database, extracts the wires, and gives
every LVT cell on a path under 30 ps its SLVT twin, which has the same footprint and pins, so no wire moves. It
takes a swap back where the cell then carries a hold path under 10 ps, or under its own hold slack before the
swap where that was less. On attempt 5 (``6_eco_setup.rpt``)::

    before: setup -10.6 ps, hold 0.0 ps
    round 1: 277 cells to SLVT, 0 taken back for hold; setup 23.9 ps, hold 0.0 ps
    round 2: 73 cells to SLVT, 0 taken back for hold; setup 25.2 ps, hold 0.0 ps
    after: 350 cells to SLVT, 0 taken back; setup 25.2 ps, hold 0.0 ps

clk_core ended at +30.8 ps. The 25.2 ps left is the scan input into ``u_l2_link.u_fabric_side.return_data[2]``
on the fabric clock, ``scan_in[14]`` through its port buffer (which the flow marks untouchable) and an HB4 of
the tree's hold repair, which the ECO at first left alone. Sign-off's slack check on the ECO's database
(``--only slack,parasitics,electrical``) passed all 42 items, with +55.5 ps at SS in func on clk_core and hold
+0.8 ps at FF, but the first record run (``runs/release-1.2.rst``) showed that it times that scan input in func
too, at +24.7 ps. The ECO now lets the delay cells take their SLVT twins under the same hold check::

    before: setup -10.6 ps, hold 0.0 ps
    round 1: 343 cells to SLVT, 0 taken back for hold; setup 23.9 ps, hold 0.0 ps
    round 2: 70 cells to SLVT, 0 taken back for hold; setup 30.8 ps, hold 0.0 ps
    after: 413 cells to SLVT, 0 taken back; setup 30.8 ps, hold 0.0 ps

and the fabric clock's worst went to +40.9 ps at the router's timing. The hold figure of +0.8 ps is that of
attempt 5 before the ECO (0.0 ps at the router's timing, on ``wd_in[103]`` of bank 1's low
macro from the write buffer): the global-route hold pass keeps 30 ps of setup slack and left that end at the
margin's floor. It is the block's thinnest figure of this release (release 1.1: +9.4 ps).

Attempt 5 after the ECO, with the drop split as above (``make ir-report`` on the attempt's own ir files)::

    VDD worst: store-queue register file 2, 8.12 mV (1.16%): V5 5.82, M8 0.55, M6 0.38, V4 0.33, M5 0.30,
               V7 0.30, V6 0.22, M4 0.18, V8 0.04
    VDD worst logic: u_mask_cache.g_bank[1].u_bank.u_low.held_rdata[4], 4.87 mV (0.70%), M2 3.13 over 6.3 um
    VSS worst: clkbuf_4_9__f_clk_core (134.0, 170.6), 7.80 mV (1.11%): M1 1.85, V1 1.37, M2 1.13, V5 0.88,
               V3 and V2 0.64 each

The register files are now limited by the one V5 cut of each pin's stack (72%), which only more stacks a pin
would lower.

================= ============ ============ ============ ============ ============ ============ ============
attempt           VDD drop     VSS drop     GRT over     M6 over      setup (ps)   hold (ps)    hold cells
================= ============ ============ ============ ============ ============ ============ ============
release 1.1       2.50%        2.28%        3,350        3,020        +31.6        +8.2         9,098
1a to 1c          -            -            stopped      -            -            -            -
2                 1.99%        1.49%        3,422        3,086        +30.1        +9.3         9,673
3                 1.35%        1.12%        4,769        4,432        +17.6        +5.6         8,685
4                 1.31%        1.12%        4,153        3,898        -13.1        +10.5        8,497
5                 1.16%        1.11%        3,569        3,226        -10.6        0.0          7,831
5 with ECO        1.16%        1.11%        3,569        3,226        +30.8        0.0          7,831
6 with ECO        1.74%        1.16%        3,481        3,159        +30.3        +13.1        9,847
================= ============ ============ ============ ============ ============ ============ ============

Not judged in attempts 1 to 5: DRC, LVS, antennas and the clock checks, which were left to the record and
release runs; the IR figures of the ECO row are those before the swaps, since the swaps change the cells' power
only. Leaving DRC to the release run cost a release run, as attempt 6 below shows.

Attempt 6: stacks within the M7 width rule
-------------------------------------------

The first release run of attempt 5 failed sign-off's drc check on one rule that stock blocks do not break
(``runs/release-1.2.rst``)::

    FAIL  drc          3 of 4 items passed, 2419 s
            fail rule/M7.W.2: 24 of 'Max. horizontal width of M7 : 640nm' at (140.12, 64.37) in mslsu,
            (140.12, 65.14) in mslsu, (140.12, 65.90) in mslsu and 21 more; stock blocks have none

The markers are the M7 pads of the register files' M4-to-M8 stacks. Twelve cut columns at 0.08 um make a pad 0.912
um wide, and M7 may be at most 0.64 um wide. The M5 pads are as wide, but M5.W.2 is a rule that the platform's own
grids break. Attempt 6 limits those stacks to eight columns (0.592 um, ``flow/pdn.tcl``) and changes nothing else.
A one-off query of the routed database, not kept, found no M7 shape of the grid wider than 0.592 um (0.912
before), and sign-off's drc check passed on it alone and in run record-1.2c.

The narrower pads free a little of M5 and M7 (+0.2% and +0.1% of tracks against attempt 5), which was enough
to move the placement, so the whole layout changed. Global route ended at 3,481 tracks over the adjusted
capacity on 2,619 gcell edges, none short of tracks, with the tightest area at (108.3, 119.7) to (110.6, 122.0)
um at 109%. By layer, from ``5_1_grt.log``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              941797        184970           19.64%             2 /  0 / 95
    M3             1434497        514255           35.85%             0 /  2 / 12
    M4             1081209        385091           35.62%             2 /  0 / 166
    M5             1258065        479456           38.11%             0 /  1 / 21
    M6              845642        371465           43.93%             2 /  0 / 3159
    M7              856877        357528           41.72%             0 /  2 / 28

The watched area of release 1.1, (127.7, 102.6) to (130.0, 104.9) um, has one gcell edge over capacity (none
in attempt 5), and that of attempt 5, (125.4, 100.3) to (127.7, 102.6) um, six (five). Detailed routing ended
with no violation and 1,329,677 um of wire. The router's global-route setup repair stood this time, so 11.2% of
the routed cells are SLVT (2.8% in attempt 5), and the setup ECO had one cell to swap::

    before: setup 29.5 ps, hold 13.1 ps
    round 1: 1 cells to SLVT, 0 taken back for hold; setup 30.3 ps, hold 13.1 ps
    after: 1 cells to SLVT, 0 taken back; setup 30.3 ps, hold 13.1 ps

Sign-off (run record-1.2c) gives setup +41.3 ps and hold +11.4 ps, both better than attempt 5's +40.4 and
+0.8 ps, but the layout costs more elsewhere. The global-route hold pass put 2,699 cells on 891 ends, so the
routed netlist has 9,847 hold-repair cells (4,216 at SRAM inputs, 2,409 on scan steps, 489 at ports, 2,733
other) and 120,761 cells. The workload power is 97.55 mW, of which the SLVT cells take 0.86 mW against 0.28 mW
in attempt 5.

The drop is 1.74% (12.19 mV) on VDD and 1.16% (8.13 mV) on VSS. VSS is limited by the reorder-buffer register
files, 68% in the single V5 cut as before. The VDD register files read 8.65 mV (1.24%), 0.5 mV more than with
twelve columns. The VDD figure is set by logic instead (``make ir-report``)::

    VDD worst: clkbuf_sram13565 (88.78, 87.21), 12.19 mV (1.74%): M1 4.23 over 8.2 um, M2 4.01 over 4.8 um,
               V1 3.30, V5 0.17, the rest 0.48
    next: hold27345 12.16, clkbuf_2_2__f_clk_core 11.78 mV

The placement put two BUFx12 clock buffers, the SRAM clock buffer ``clkbuf_sram13565`` and the tree's
``clkbuf_2_2__f_clk_core``, at the west end of a row in the mask-data bank channel, which starts at x = 87.97 um
beside bank 1's low macro. The nearest VDD stack on that row is at the M9 strap at x = 94.08 um, 6.1 um away,
and the macro cuts the row off on the other side, so both buffers draw through the 0.018 um rails alone. The
same kind of one-sided end is found at four row ends of the west pattern, where the 10.8 um pitch leaves one
net's nearest strap more than 6 um from the macro edge:

=================================== ======== =======================
row end (x, um)                     net      nearest stack of it
=================================== ======== =======================
27.70, east of the tag macros       VSS      34.68 (7.0 um)
69.01, west of bank 1's low macro   VDD      61.68 (7.3 um)
87.97, east of bank 1's low macro   VDD      94.08 (6.1 um)
106.06, west of bank 1's high macro VSS      99.48 (6.6 um)
=================================== ======== =======================

Attempt 5 had no large cell at any of them, so its worst logic drop was 4.9 mV. Which layout puts a clock buffer
there depends on the placement, so the fix belongs in the grid: a strap of the missing net beside each of these
edges, which takes the stacks of one strap from the M3 to M7 tracks of the bank channel, where attempt 3
showed that the fill paths are sensitive to them. It was tried only after the release commit, as attempt 7 below.
Attempt 6 was released with its VDD drop, its hold-repair cells and its power open in ``signoff/pending``.

Attempt 7, a trial after the release commit: straps at the row ends
--------------------------------------------------------------------

While the release run of attempt 6 ran, a clone of the release commit tried that fix, judged as the attempts
above at global route and with sign-off's power and ir checks alone (``--only power,ir``). After the strap list,
``flow/pdn.tcl`` finds the row ends by query and adds a strap of each net whose nearest strap is over 6 um from
an end (the trial's step, not in the release)::

    foreach row [$block getRows] {
        set box [$row getBBox]
        set left [expr {double([$box xMin]) / $dbu}]
        set right [expr {double([$box xMax]) / $dbu}]
        if {$left > $core_x + 1} {lappend row_ends [list [format %.3f $left] 1]}
        if {$right < $core_right - 1} {lappend row_ends [list [format %.3f $right] -1]}
    }
    foreach end [lsort -unique $row_ends] {
        lassign $end end_x inward
        foreach net {VDD VSS} {
            # nearest strap of the net on the rows' side of the end; skip the net if within 6 um
            # first middle from 0.4 um inside the end, in 0.09 um steps, at least 2.2 um from every strap
        }
    }

The first version kept 1.5 um between strap middles (0.5 um of M9 between the straps), and pdngen left all five
new straps out without a message; at 2.2 um it built them. The five straps are VSS at 102.60, 31.52 and 5.43 um
(the last over the short VSS strap that the grid has over the tag macros, now full length) and VDD at 64.83 and
90.89 um, so VDD has 23 pins and VSS 24. The placement moved again. Global route ended at 3,343 tracks over the adjusted capacity on 2,532
edges (M6 3,007), none short, tightest (125.4, 103.7) to (127.7, 106.0) um at 108%, with 2 gcell edges over in
the watched area of release 1.1; resources M3 -0.5%, M4 -0.6%, M5 -0.9%, M6 -1.0% and M7 -0.8% against attempt
6. Detailed routing ended with no violation; the setup ECO swapped 57 cells and ended at +30.7 ps with hold +9.5
ps at the router's timing. The routed netlist has 8,169 hold-repair cells and 119,064 cells, 11.6% SLVT.

Sign-off's ir check gave 1.45% (10.13 mV) on VDD and 1.16% (8.13 mV) on VSS, and its power check 97.29 mW. The
worst VDD is now the SRAM clock buffer ``clkbuf_sram13566`` at (156.49, 106.11) um, at the row end east of the
reorder-buffer column (155.95 um), whose nearest VDD strap is 4.3 um away (M1 4.13, M2 3.96, V1 1.20 mV), so
the 6 um threshold leaves it close to the bound. A second run of sign-off's parasitics, slack and drc checks
alone passed them all, with setup +32.1 ps at the slow corner in func (into ``wd_in[49]`` of bank 1's high
macro) and hold +10.3 ps at the fast corner. The trial met every bound of release 1.2 at these checks; the
other checks, the record run and a release run were not made on it, and it is not part of release 1.2.

================= ============ ============ ============ ============ ============ ============ ============
attempt           VDD drop     VSS drop     GRT over     M6 over      setup (ps)   hold (ps)    hold cells
================= ============ ============ ============ ============ ============ ============ ============
6 with ECO        1.74%        1.16%        3,481        3,159        +30.3        +13.1        9,847
7 with ECO        1.45%        1.16%        3,343        3,007        +30.7        +9.5         8,169
1.3 (attempt 6)   2.06%        1.16%        3,395        3,091        +30.3        +2.0         10,872
8 with ECO        1.24%        1.16%        3,733        3,310        +43.3        +9.7         8,832
================= ============ ============ ============ ============ ============ ============ ============

Attempts 6 and 7 are timed with release 1.2's constraints, the other two rows with release 1.3's, whose SRAM
hold checks are 55 ps. The setup and hold columns of rows 1.3 and 8 are sign-off's slack check; those of rows 6
and 7 are the router's timing.

Attempt 8: the row-end straps with release 1.3's constraints
------------------------------------------------------------

Release 1.3 lengthened the SRAM hold checks to 55 ps, and its layout (attempt 6's grid) came out with
10,872 hold-repair cells, hold +2.0 ps and 14.44 mV on VDD at the same row end as before. Attempt 8 is attempt
7's straps, now in ``flow/pdn.tcl`` with their full step (commit 0837df7), on release 1.3's constraints. The
script reports the ends and the straps it adds::

    pdn: VSS strap at 102.60 um for the row end at 106.06 um, nearest on that side 6.58 um
    pdn: VSS strap at 31.52 um for the row end at 27.70 um, nearest on that side 6.98 um
    pdn: VDD strap at 64.83 um for the row end at 69.01 um, nearest on that side 7.33 um
    pdn: VSS strap at 5.43 um for the row end at 8.80 um, nearest on that side none
    pdn: VDD strap at 90.89 um for the row end at 87.97 um, nearest on that side 6.11 um
    pdn: 5 row-end straps

The flow built the same routed DEF twice (SHA-256 449f5d3d...), once in a trial worktree and once from the
commit. Global route ended at 3,733 tracks over the adjusted capacity on 2,821 gcell edges (M2 81, M3 35, M4
213, M5 49, M6 3,310, M7 45), none short, tightest (108.3, 119.7) to (110.6, 122.0) um at 109%. The router's
own timing of the routed layout read ``setup 21.8 ps, hold 11.1 ps`` before the setup ECO and +30.2 ps after
it, where release 1.3's read hold -3.3 ps. Sign-off's parasitics, slack, power, ir, drc and routing checks then
ran on it::

    PASS  slack        42 of 42 items passed, 374 s
    PASS  drc          3 of 3 items passed, 546 s
    PASS  power        4 of 4 items passed, 678 s
    PASS  ir           2 of 2 items passed, 907 s
    figures: wire_length_um=1.324e+06 power_mw=97.291 period_ns=1.176 setup_slack_ns=0.043323
        hold_slack_ns=0.009723

The VDD drop is now 8.65 mV at the store-queue register files, as in release 1.2 away from the row ends. The
worst logic instance is the clock buffer ``clkbuf_4_3_0_clk_core`` at (156.41, 106.65) um, 6.85 mV, at the row
end east of the reorder-buffer column whose nearest VDD strap is 4.3 um away, where attempt 7 read 10.13 mV
with a larger buffer load. The 6 um threshold leaves that end as it is. The layout has
8,832 hold-repair cells (2,650 at SRAM inputs), 120,487 routed cells with 11.7% SLVT, and its worst SRAM-input
hold is +11.9 ps. Every bound of release 1.2 is met, so attempt 8 became release 1.4 (``runs/release-1.4.rst``).
