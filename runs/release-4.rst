Release 4: SIGNOFF PASS
=======================

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit a0095a3 with an empty work
folder: the platform, synthesis, the layout to GDS, the project's own checks and the whole sign-off in both modes
at every corner. It is the layout of run release-3 with the two fixes of that record: a leaf buffer of its own
for each SRAM, and a hold margin of 15 ps. The make command exited 0 after 1 hour 46 minutes (12:58 to 14:44, of which
the sign-off took 97 minutes)::

    SIGNOFF PASS mslsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same layout was built in the working tree beforehand, and its routed DEF is byte for byte the clean clone's.

Layout
------

========================= ==================================================================
step                      result
========================= ==================================================================
synthesis                 99,998 cells, 25,151 registers, 13.9% SLVT (the netlist of release-2)
floorplan                 core 178.362 x 267.570 um, 53.0%
clock trees               clk_core 340.0 to 375.7 ps, clk_fabric 276.4 to 293.5 ps (slow corner,
                          estimated wires); 14 SRAM leaf buffers
hold repair               10,520 buffers after the tree, 3,666 more at global route
global route              34.8% of the tracks, no overflow
detailed route            no violation
routed netlist            124,629 cells, 12.35% SLVT, 14 macros, none withdrawn
scan shift                16 chains, every flop read by name, SCAN PASS
========================= ==================================================================

Sign-off
--------

Lines from the report, without their times::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  goals        2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    N/A   record       22 figures were written to runs/signoff.csv, not compared

Setup and hold on extracted parasitics, in ps:

========== =========== =========== =========== ===========
corner     setup func  hold func   setup shift hold shift
========== =========== =========== =========== ===========
SS         +36.4       +25.1       +474.0      +25.1
TT         +84.2       +11.7       +632.8      +11.7
FF         +110.4      +6.1        +721.1      +6.1
========== =========== =========== =========== ===========

The worst setup path runs from ``scan_in[14]`` to the scan input of a fabric-side request register, on the 205 ps
that the ``clk_fabric`` scan ports have inside the block. The worst hold path at the fast corner runs from
``scan_in[0]`` to its register; the worst between the block's own registers has +8.0 ps.

======================================== ================ ================
figure                                   release-3        release-4
======================================== ================ ================
clock slew at registers, typical corner  72.0 ps          39.0 ps
registers over 60 ps                     190              0
port registers from their mean, clk_core 17.8 ps          17.7 ps (of 58.8)
the same, clk_fabric                     10.4 ps          10.3 ps (of 50.0)
setup, worst                             +44.6 ps         +36.4 ps
hold, worst (FF)                         +4.2 ps          +6.1 ps
routed cells                             122,016          124,629
cell area                                19,323 um2       19,521 um2
static IR drop                           2.50%            2.50%
power                                    97.4 mW          97.4 mW
======================================== ================ ================

The mean clock arrival of the port registers, extracted, is 321.9 ps on ``clk_core`` and 258.2 ps on
``clk_fabric`` at the slow corner (241.1 and 198.1 at the typical corner, 195.3 and 163.8 at the fast one).

The goals: hit latency 8 cycles, instruction interval 4.000 cycles (ratio 1.0), 2 x 2 footprints with first
writes, rewrites and repeated groups and one-pixel stores 4.000 each, one-bank rewrites 2.043 cycles a beat.
Coverage 99.5% of lines and 98.6% of branches; mutants 26 of 30 and 18 of 20, with the six survivors that
``runs/mutants-1.rst`` argues.

Not checked, or estimated
-------------------------

Antennas (the kit has no antenna rules). The DRC deck ran on 107 of the die's 532 windows, and the 60,663 markers
in 19 rules that stock blocks break too were not judged. LVS traced the GDS's metal and vias to the cells' pins
(the kit has no LVS deck) with the SRAMs as black boxes. Power and IR drop rest on the typical-only SRAM views and
the macro powers of the specification, and are estimates, as is every timing figure on a path through a macro.
The power activity comes from a run without cell delays, so glitch power is left out. The record check wrote the
figures to ``runs/signoff.csv``; it compares them only in a later run.

After the run
-------------

Commits 51b1e11 (each macro's clock pins joined to one branch before its leaf buffer goes in) and c8ac832 (the
layout stages' marks) changed layout scripts without meaning to change the layout. The working tree was rebuilt
from the tree stage with both, and its routed DEF has the same SHA-256 as this run's; the SLVT share, memory map
and hand-off checks pass on it. The sign-off was not run again.
