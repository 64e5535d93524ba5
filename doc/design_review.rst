MSLSU design review
===================

Before design work, the architecture plan was checked against the
requirements alone by working concrete cases through it: ordinary operation,
limits, errors and mode changes, and the area, pin, timing, clock and power
budgets. Faults were reported only with a failing case. Later faults of the
plan, found during implementation, are added the same way (R7 and R8). A
second reading of the plan against the requirements gave C1 to C4, which were
then run on the design as it stood. C1 and C2 changed the architecture, so
they had a review of their own, which read only the requirements and the
specification's sections on the L2 link, both resets and write-backs, and
gave A1 to A8. None of them needed a change to the RTL. The
model checking of the mask cache protocol is reviewed the same way, and its
faults are listed as M1 to M4. They were shown on the plan's write-buffer
scheme, and their fixes are those of the implemented scheme, which the
rewritten pipeline model checks. Every fix is part of the MSLSU design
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
   * - R7
     - The ``clk_fabric`` scan ports are timed in functional mode with 765 ps
       outside, which leaves 1000 - 765 - 30 = 205 ps inside. With every
       scan pin on the south edge, the two fabric chains start and end in
       the fabric band 230 um away, and ``scan_out[14]`` misses by 59.8 ps.
     - medium
     - The scan pins of the two fabric chains are placed in the middle of
       the north edge, beside the fabric band, and every ``clk_fabric``
       register is kept in that band.
     - Timing of the placement run (run record "Placement 2"); the CI
       floorplan check of pin sides.
   * - R8
     - The plan's estimate of 52,000 cells does not hold. The implemented
       netlist has about 81,500 cells, with 21,458 flip-flops against the
       plan's 15,000, and ``LANES`` = 4 still gives 65,124, so no value of
       ``LANES`` from 4 to 8 reaches the estimate. First synthesis in LVT
       gave 65,124, 69,054, 74,700, 79,646 and 83,524 cells for ``LANES``
       = 4, 5, 6, 7 and 8.
     - medium
     - The estimate is corrected, not met by cutting or padding, because
       the statement of work gives it as an estimate and not as a target.
       ``LANES`` stays 8: the requirements fix the store-data queue and the
       reorder buffer at four 64x64 macros each (256-bit entries) and the
       L1 side at 256 bits, which fewer lanes would leave half used, and the
       throughput target is stated at 8. The per-pixel dirty bits of C1 and
       the link's reset handshake of C2 came later and added to it. The
       planned size is the synthesized 99,984 standard cells of the frozen
       RTL, split by part in the design specification (section "Size"), and
       the outline was sized from that netlist and then frozen.
     - The synthesis runs, ``make cell-budget`` and the synthesized-count
       bound of the sign-off limits (1.5 x 104,000) in every whole run; the
       placement run records.
   * - M1
     - The write buffer holds issue only when all four entries are valid.
       Five rewriting stores to five resident tiles of one bank, back to
       back, all read the bank in T3, so nothing drains, and the fifth
       reaches R5 with no free entry: a rewrite is lost. Counting every
       in-flight store as an entry instead stalls back-to-back stores to one
       pixel, and a registered count of lines still cuts first writes with
       alternating banks to 2/3 of a beat a cycle.
     - high
     - W writes a rewritten line straight into its bank when T3 does not
       read that bank, and uses the buffer only otherwise. ``issue_hold``
       rises for a store in D4 without an entry when the entries left after
       the cycle, plus one for an unpinned store in R5 ahead of a captured
       lookup, reach four; T3 is then empty when that store reaches W.
     - Pipeline model (variant 6 fails, the rule passes); rate check of the
       model folder at 1.0 for one line and for 2 x 2, 1 x 4 and 4 x 1 first
       writes and below 2.0 for one bank; mask cache unit testbench one-bank
       and footprint phases; testbench sequence 14 (document "Mask cache
       protocol models", section "Findings").
   * - M2
     - T3 hits in the write buffer and skips the bank read, so the bank looks
       idle and the matched entry drains and is freed in that cycle. D4 finds
       neither the entry nor fresh bank data and uses the macro's stale held
       output.
     - high
     - An entry matched by a beat in T3, D4 or R5 is pinned and never
       drains. Each bank drains its lowest-numbered unpinned valid entry in
       a cycle when T3 does not read it and W does not write it directly.
     - Pipeline model (variants 1 and 2); testbench sequences 1 and 15
       (same section).
   * - M3
     - An entry drains in the cycle in which R5 rewrites the same line. If
       the drain frees it, R5's new mask is lost.
     - high
     - The rewrite is made in W. An entry that W merges into in the cycle it
       drains stays valid with W's data and drains again later.
     - Pipeline model (variant 7); testbench sequence 7 (same
       section).
   * - M4
     - A flush that writes back dirty lines while an older store is still in
       R5, or before the write buffer has drained, leaves the L2 without that
       store's mask.
     - high
     - The miss handler and the flush wait until D4, R5, W and the write
       buffer are empty before they read tags or dirty bits.
     - Pipeline model (variant 11); testbench sequence 11 (same
       section), a store to a resident tile of set 0 and a flush in the next
       cycle, checking the L2 model's copy after the flush response and a
       load after it. The tile must be in set 0, where the walk starts.
   * - C1
     - Tile T is cleared. Core A stores pixel 0, core B pixel 1, each in its
       own unit's copy of the line. A flushes, then B flushes. A write-back
       replaces all 256 bits, so B's write returns pixel 0 to the clear code
       although A's store and flush were acknowledged. The plan neither
       merges write-backs nor forbids two cores one tile, and a testbench with
       one unit cannot show it.
     - high
     - One dirty bit per pixel in each line and the pixel mask
       ``l2_req_mask`` on every write-back; the L2 writes only the masked
       pixels. The interface document allows one writer per pixel between
       flushes and states how another core's pixels become visible.
     - Mask cache unit test (mask of every write-back, L2 model that writes
       masked pixels only); testbench run with a second core's write into
       the L2 between the unit's fill and its flush.
   * - C2
     - ``rst_core_n`` falls alone while the L2 runs. The request FIFO is empty
       with both pointers at 2, and slot 2 holds an old write-back of line X.
       The combined reset reaches the fabric-side flops near a
       ``clk_fabric`` edge, and their resets are synchronous, so the
       synchronized write pointer can clear at one edge and the read pointer
       at the next. For one cycle the FIFO looks full, and X's old mask is
       sent over the newer one. A fabric reset can make the running core take
       a stale fill the same way. RTL simulation clears every pointer on one
       edge, and timing analysis does not check the asynchronous assertion.
     - high
     - A reset handshake on each side of the link: both sides stop, then
       clear their pointers and words from a register of their own clock,
       then run again once both have cleared. The other domain's reset and
       phase arrive only through two-flop synchronizers. A request popped in
       the three fabric cycles before the fabric side sees a core reset is
       handled like the one in the port register (interface document).
     - L2 link model with the handshake (both resets at any time, six broken
       variants caught); link unit test with each reset swept in 50 ps steps
       over a period of the other clock, short and long pulses, and RTL
       assertions that no pointer clears while the other side runs and no
       side pushes or pops while stopped; testbench core and fabric reset
       runs swept over 10 and 12 phases.
   * - C3
     - Rewriting stores over 2 x 2 tiles in row order use banks 0, 1, 1, 0.
       If every rewritten line went into the four-entry write buffer, beat 0's
       entry could not drain while beat 3 reads bank 0, and beat 4 would wait
       in F2: five cycles an instruction.
     - medium
     - Already handled by the fix of M1: a line is written straight into
       its bank when T3 reads the other one, so at most two entries are used
       on this footprint. No change.
     - Mask cache unit phases over 2 x 2 footprints, first writes and
       rewrites, new and repeated groups, and one-pixel streams: 1.000
       cycle per beat each (a two-entry buffer gives 1.16 to 1.24 and fails);
       testbench throughput phase of the 2 x 2 footprint on a cleared surface.
   * - C4
     - A surface of 2 samples and 2 fragments still has eight codes a pixel.
       With samples 0 and 1 cleared and samples 2 to 7 left at 0, a store to
       sample 0 finds slot 0 taken and uses slot 1, and a store to sample 1
       finds no free slot and overwrites it. The plan does not say what the
       unused codes hold or that the allocator ignores them.
     - medium
     - Specified: samples at or above the sample count take no part in the
       rewrite and are never changed. The allocator already ignored them.
     - Mask rewrite unit cases with those codes at 0 and random; testbench
       runs on surfaces of 2 and 4 samples whose fills hold such codes.
   * - A1
     - A fabric reset falls in the one fabric cycle in which the fabric side
       shows released, which the core side may not sample. Read as written,
       the fabric side "stays stopped" and the core side waits in released
       for a phase it never sees, or steps from released to stopped, two
       bits of a Gray-coded phase at once.
     - medium (documents; the RTL and the link model do neither)
     - The fabric side's phase register always copies the core side's phase,
       and a reset only stops its pushes and pops and shows a reset, so the
       core side steps to running, sees the reset and stops again. The
       specification now says so, with this case as its example.
     - L2 link model: resets at any time, from every pair of start phases
       and either restart flag, no deadlock and no stale word; link unit
       test with each reset swept over a period of the other clock.
   * - A2
     - Power-up with both resets asserted. The documents give no reset value
       for the phase registers or the FIFO pointers, so in four-state
       simulation the phase and ``l2_req_valid`` could stay unknown.
     - medium (documents)
     - The phase registers have no reset. An unknown phase is taken as
       stopped, no side pushes or pops while it sees a reset, and the first
       round clears the pointers and words. The specification now says so.
     - Four-state reset simulation (``l2_req_valid`` and every other control
       output known after reset, from all flops unknown); L2 link model
       from every pair of start phases.
   * - A3
     - Unit A evicts a dirty line and its write-back waits in the fabric
       port register. A's core is reset without a flush. Core B writes the
       same pixel and flushes, and then the L2 takes A's old write-back,
       which replaces B's pixel.
     - medium
     - No change to the RTL: the interface states that a core reset is not
       a flush, that old write-backs are still performed, and that no other
       core may write the unit's pixels until the L2 has answered the
       unit's transactions from before the reset, so software flushes
       first. A flush that waited for the fabric side's count would need a
       new crossing for a case that already breaks the rule to flush before
       a core reset.
     - Testbench run ``core_reset``: the L2 model performs old requests
       offered up to 4 ns after ``rst_core_n`` falls and fails a later one.
   * - A4
     - The per-pixel dirty bits (4,096 flops against 512) and their select
       add about 9,000 to 14,000 cells, which the documents did not count
       against the estimate of 52,000 on which the outline and the lane
       count rest.
     - medium
     - The specification's section "Size" gives the synthesized count by
       part: 13,571 cells for the dirty bits and their select, 57 for the
       handshake. The outline was sized from that netlist (R8).
     - ``make cell-budget`` on the synthesized netlist; the synthesized-count
       bound of the sign-off limits in every whole run.
   * - A5
     - After ``rst_core_n`` the specification let the fabric side pop up to
       three more requests and the interface "a request". At one request
       every two fabric cycles, three cycles allow two.
     - low
     - Both documents say up to two, one every two cycles.
     - The L2 model in every testbench run: at most one request every two
       fabric cycles, and at most two requests taken from the FIFO after
       each ``rst_core_n`` falls (both seen to fail on a forced valid).
   * - A6
     - The interface listed the id, address and data of a resent write-back
       but not its pixel mask, so a testbench written from it would not
       check the mask.
     - low
     - The interface names the pixel mask too.
     - Testbench run ``fabric_reset``: the L2 model matches a resent
       transaction by write flag, line and mask.
   * - A7
     - The interface called the ready outputs registers, but each is gated
       by its domain's reset, and the path from the reset pin to the port
       was in no budget.
     - low
     - The interface says the ready outputs are driven by registers and
       gated by the reset. The specification's budget table gives the reset
       arcs 1.0 ns, which the constraints set from both reset pins.
     - Sign-off timing of the reset arcs in ``func`` (run record of the
       whole run).
   * - A8
     - The interface gave 17 to 19 ns and 19 to 22 ns from a reset's release
       to the first L2 request without saying which request or when it is
       offered, and after a fabric reset an idle link has none to send.
     - low
     - The interface names the request and the moment it is offered, and
       gives the delays (section "Resets", paragraph "The crossing FIFOs at a
       reset"). The old core figure was 9 to 10 ns short.
     - Testbench runs ``core_reset`` (17 core resets on an idle link, 16 of
       them spread over the phases of ``clk_fabric``) and ``fabric_reset``,
       which print the delay from each release to the first L2 request.

The models also show that the other rules of the implemented scheme are each
needed: the D4 order of W, write buffer and bank, the R5 forward, the direct
write rules, the free banks while the miss handler waits, the three-entry
replay buffer with retirement before replay, and the L2 link's reset rules.
Every one of them, broken, gives a counterexample, which is a testbench
sequence. These rules are not faults of the plan.

Residual risk, not shown as a fault: R5 is estimated at about 1,070 of its
1,141 ps in LVT. It gets SLVT first and is judged after the first placement.
