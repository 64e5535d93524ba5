Head 1: SIGNOFF PASS with the frozen outline and the record compared
====================================================================

``make signoff THREADS=4`` ran in a fresh clone of commit 7228ba7 with an empty work folder, without
``--record``, so the record check compared the run's figures with ``runs/signoff.csv`` of run release-4. The
limits now hold the outline of the RTL freeze as a goal on ``die_area_um2`` (49,620 to 49,670 um2), the outline
is a setting of the floorplan (``DIE_AREA`` and ``CORE_AREA``) instead of a derivation from the netlist, and
``signoff/pending`` is empty. The make command exited 0 after 2 hours 16 minutes (15:49 to 18:05), of which the
sign-off took 123 minutes::

    SIGNOFF PASS mslsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The floorplan and placement DEFs of the working tree's rebuild were byte for byte release-4's before this run
started, and the clean clone's routed DEF has the same SHA-256 as release-4's (3b0866cd...). So no figure moved,
and the record check found every one of its 22 figures equal to the recorded value.

Layout and own checks
---------------------

========================= ==================================================================
step                      result
========================= ==================================================================
synthesis                 99,984 standard cells and 14 macros, 13.90% SLVT
floorplan                 core 178.362 x 267.570 um set, utilization 53.0% reported; at 53% and
                          3:2 the netlist gives the same outline
clock tree report         clk_core 340.0 to 375.7 ps, port registers 19.2 / 16.2 ps from their
                          mean (slow / fast); clk_fabric 276.4 to 293.5 ps, 7.1 / 5.5 ps
routed netlist            124,629 cells, 12.35% SLVT, 14 macros, none withdrawn (memory map
                          check on both netlists: PASS)
four-state reset          pass, and the eight two-state seeds
scan shift                16 chains of 1,678 to 1,679 (clk_core) and 821 to 822 (clk_fabric)
                          flops, 25,147 flops read by name 17 times, 0 wrong, SCAN PASS
hand-off check            ``make handoff`` in the same clone afterwards: 2,381 pins in netlist,
                          LEF and the three models, clock-to-output 509.5 / 369.9 / 291.3 ps
                          (SS / TT / FF), pass (the model comparison came after 7228ba7)
========================= ==================================================================

Sign-off
--------

Lines from the report, without their times::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       15 of 15 items passed
    PASS  rtl          6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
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

The goals and the record check, as the report gives them::

    die_area_um2/min pass 49669 (at least 49620)
    die_area_um2/max pass 49669 (at most 49670)
    bench_max_hit_latency_cycles pass 8 (at most 8)
    lane_throughput_ratio pass 1 (at most 1)
    setup_slack_ns pass 0.036395, recorded as 0.036395 (within 0.0235)
    hold_slack_ns pass 0.006064, recorded as 0.006064 (within 0.0235)
    power_mw pass 97.445, recorded as 97.445 (within 1.95)
    synth_cells pass 99984, recorded as 99984 (within 2e+03)

Against release-4, every figure is the same: setup +36.4 ps (func, SS) and +474.0 ps (scan_shift), hold +6.1 ps
(FF), clock slew 39.0 ps at the typical corner, port registers within 17.7 ps (``clk_core``) and 10.3 ps
(``clk_fabric``) of their mean, IR drop 2.50% on VDD and 2.28% on VSS, 97.4 mW, coverage 99.5% of lines and 98.6%
of branches, 26 of 30 and 18 of 20 mutants. The size check counts 99,119 cells without buffers and ties against
its bound of 1.5 x 104,000.

The floorplan check holds the outline now. It was seen to fail on a copy of the floorplan DEF whose die was one
row taller (``FAILED outline: core 178.362 x 267.570 um, die 182.682 x 272.160 um``).

Not checked
-----------

As in release-4: antennas (the kit has no rules), the DRC deck's 60,663 markers in the 19 rules that stock
blocks break too, and the SRAMs' inside, whose typical-only views make every macro path, the power and the IR
drop estimates. The commits after 7228ba7 change the documents, the testbench and the hand-off scripts, and the
release run repeats the whole sign-off on them.
