MSLSU design review
===================

Before design work, the architecture plan was checked against the
requirements alone by working concrete cases through it: ordinary operation,
limits, errors and mode changes, and the area, pin, timing, clock and power
budgets. Faults were reported only with a failing case. The model checking
of the mask cache protocol, done before its RTL, is reviewed the same way and
its faults are listed below R1 to R6. Every fix is part of the MSLSU design
specification and the MSLSU interface document.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - item
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Rewriting stores to the tiles of one column of a surface with an even
       tile pitch all land in one bank when the bank is ``line[0]``. T3 reads
       that bank every cycle, the write buffer never drains, and the fifth
       rewritten line has no entry, so a mask update is lost. Stalling
       instead costs a read and a write of one single-port bank per beat, an
       8-cycle instruction interval.
     - high
     - Tiles are stored in 2 x 2 groups and the bank is
       ``line[1] ^ line[0]``, so rectangular footprints alternate banks. T3
       searches the write buffer and skips the bank read on a hit, and the
       write buffer holds issue in F2. A one-bank rewriting stream runs at
       one beat every two cycles, which the interface document states.
     - Testbench runs of a one-bank rewriting store stream and of first
       writes over 2 x 2, 1 x 4 and 4 x 1 footprints, checked against the
       reference model with the interval printed and compared with the
       stated rates. Pipeline model with the hold rule (variant 3).
   * - R2
     - With fewer fragments than samples, a cleared sample finds no free slot
       and has no fragment to keep, so its store is dropped; and two store
       lanes of one beat on different samples end on one fragment, so one L1
       request carries two values for one word.
     - high
     - A cleared sample with no free slot joins the highest slot below the
       fragment count. Store lanes of one tile-beat that resolve to the same
       pixel and fragment keep only the highest lane, dropped in A6.
     - Testbench runs on 8 samples with 1, 2 and 4 fragments: exhaustion,
       cleared samples, same-sample and same-fragment lane collisions,
       checked against the reference model.
   * - R3
     - ``rst_core_n`` alone while the L1 holds a response for id 3: after the
       release the id allocator restarts, id 3 is reused and the old response
       lands on a new load.
     - high
     - Integration rule: the L1 is in the core reset domain and drops this
       unit's outstanding requests on ``rst_core_n``.
     - Testbench core reset in mid-traffic with L1 responses outstanding,
       the L1 model dropping them on reset, and a load accepted in the first
       cycle after the release.
   * - R4
     - A beat whose lanes span two tiles, both hits, reaches
       ``l1_req_valid`` for its second tile in cycle 9 and the one-tile beat
       behind it in cycle 10, so a testbench that reports every unstalled
       hit fails the 8-cycle goal.
     - high
     - The 8-cycle figure is defined for a one-tile hit that finds Q0 and F1
       free of older work and no backpressure. Tile n of a split beat leaves
       one cycle after tile n - 1, and beats behind it wait as under
       backpressure.
     - The testbench measures ``hit_latency_cycles`` over qualifying beats
       only and checks split beats against their own rule.
   * - R5
     - ``rst_core_n`` falls 200 ps into a cycle in which ``rf_req_valid`` and
       the registered ``rf_req_ready`` are both high. The ready flop has a
       synchronous reset and stays high to the edge, so the register file
       retires the beat while Q0 resets, and the beat is lost. The same holds
       for ``l1_rsp_ready`` and ``l2_rsp_ready``. Flops behind a clock gate
       whose enable is low in reset never see their synchronous reset.
     - high
     - Every ready and valid output is gated by its domain's asynchronously
       asserted reset, and clock gates are forced on during reset.
     - Testbench reset runs that assert each reset in a cycle with a
       handshake pending and check that no transfer completes; the
       four-state reset simulation shows no unknown control output and no
       gated flop left unreset.
   * - R6
     - The floorplan regions add up to 145 um against a 134 um outline, the
       cell area it was sized from (6,300 um2) is below the 5,500 um2 that
       the 15,000 scan flops alone take, and the east region would sit at
       99% density.
     - medium
     - The outline is sized from the scan-swapped netlist (about
       150 x 225 um at first), the west band is 10 um, the L1 request queue
       holds no store data and sits above and below the queue columns, and
       the region widths are derived from each region's area and add up to
       the core width.
     - The floorplan script derives the widths; the CI floorplan check holds
       utilization, pin sides, keep-outs and macro orientation; the first
       placement's run record shows the density map.
   * - M1
     - The write buffer holds issue only when all four entries are valid.
       Five rewriting stores to five resident tiles of one bank, back to
       back, all read the bank in T3, so nothing drains, and the fifth
       reaches R5 with no free entry: a rewrite is lost. Counting every
       in-flight store as an entry instead stalls back-to-back stores to one
       pixel, and a registered count of lines still cuts first writes with
       alternating banks to 2/3 of a beat a cycle.
     - high
     - ``issue_hold`` counts the lines of the entries that stay after the
       cycle and of the stores in T3, D4 and R5, and holds at four. The
       entry that drains in a bank that T3 does not use is left out.
     - Pipeline model (variant 3 fails, the rule passes); rate check of the
       model folder at 1.0, 0.5 and 1.0 beat a cycle; testbench of eight
       back-to-back rewriting stores to resident tiles of one bank with a
       load of every written sample.
   * - M2
     - T3 hits in the write buffer and skips the bank read, so the bank looks
       idle and the matched entry drains and is freed in that cycle. D4 finds
       neither the entry nor fresh bank data and uses the macro's stale held
       output.
     - high
     - The entry that T3 matches never drains in that cycle; each bank
       drains at most its lowest-numbered valid entry per cycle, and only
       when neither T3 nor the miss handler uses it.
     - Pipeline model (variant 4); testbench store to a resident tile in
       cycle 0, idle cycles 1 and 2, store to another sample of the same
       pixel in cycle 3, then a load of both samples.
   * - M3
     - An entry drains in the cycle in which R5 rewrites the same line. If
       the drain frees it, R5's new mask is lost.
     - high
     - The entry stays valid with R5's data and drains again later.
     - Pipeline model (variant 5); testbench store, load, store, load to one
       resident tile in cycles 0 to 3, idle cycle 4, and a load of every
       written sample from cycle 10.
   * - M4
     - A flush that writes back dirty lines while an older store is still in
       R5, or before the write buffer has drained, leaves the L2 without that
       store's mask.
     - high
     - The flush waits for older beats to pass R5 and drains the write
       buffer before its walk, as the miss handler does.
     - Pipeline model (variant 6); testbench store to a resident tile in
       cycle 0 and flush in cycle 1, checking the L2 model's copy after the
       flush response and a load after it.

The models also show that the D4 search, the R5 forward, the three-entry
replay buffer and the L2 link's reset rules are each needed: every one of
them, broken, gives a counterexample, which the testbench replays. These
rules were already in the plan and are not faults.

Residual risk, not shown as a fault: R5 is estimated at about 1,070 of its
1,141 ps in LVT. It gets SLVT first and is judged after the first placement.
