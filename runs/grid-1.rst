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
================= ============ ============ ============ ============ ============ ============ ============

Not judged in these attempts: DRC, LVS, antennas and the clock checks, which the record and release runs cover;
the IR figures of the ECO row are those before the swaps, since the swaps change the cells' power only.
