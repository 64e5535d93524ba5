MSLSU design specification
==========================

The multisample storage-image load-store unit is one flat block, ``mslsu``,
in ASAP7. It takes image loads and stores from the shader core's operand
collectors on its west edge, resolves every lane's sample through a
fragment-mask cache, rewrites the masks of stores, and sends one L1 request
per tile on its east edge. Load data comes back from the L1 in any order, is
put back in request order by a reorder buffer, converted to FP32 and returned
to the register file. Mask lines are filled from and written back to the L2
over a 256-bit link on the north edge, which runs on the fabric clock.

The unit was planned on a 256x256 SRAM that the new release withdraws. Each
of its two mask-data banks is now a pair of 256x128 macros that are read and
written together, so the cycle-level behavior is unchanged and no bank
multiplexer is added. What is seen at the ports is specified in the MSLSU
interface document, and this document describes how the unit is built.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top module and sign-off level
     - ``mslsu``
   * - clocks (SDC name = port)
     - ``clk_core``, 850 MHz, SDC period 1176 ps; ``clk_fabric``, 1.0 GHz,
       1000 ps; asynchronous to each other
   * - resets
     - ``rst_core_n``, ``rst_fabric_n``, active low, asserted asynchronously,
       released through a synchronizer in their own domain
   * - modes
     - ``func``; ``scan_shift`` with both clocks at 10 ns
   * - port prefixes
     - ``rf_`` register file and ``l1_`` L1 (both ``clk_core``), ``l2_`` L2
       link (``clk_fabric``), ``scan_`` and ``test_mode``
   * - lanes per beat
     - ``LANES`` = 8 in ``mslsu_pkg``; the architecture allows 4 to 8, and
       the design review (R8) keeps 8
   * - modules
     - prefix ``mslsu_``, one module per file

Pipeline
--------

A beat goes through eight core-clock stages from the request port to the L1
request port, and a store's rewritten mask line is written back in W, beside
A6:

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - Q0
     - 0
     - request registered at the west edge; one skid entry lets
       ``rf_req_ready`` be a register
   * - F1
     - 1
     - descriptor read, tile coordinates, one-tile check and split,
       tile-index partial products and four carry-save levels; store
       channels packed and merged
   * - F2
     - 2
     - tile index (four more carry-save levels with the base and one
       carry-propagate add), mask line address, set and tag, tag macro
       address; packed texels written to the store-data queue
   * - T3
     - 3
     - 4-way tag compare, write-buffer search, bank read unless the line is
       buffered, miss detection
   * - D4
     - 4
     - data read, low and high halves joined, newest copy of the line
       selected (W, write buffer, bank), line register
   * - R5
     - 5
     - forward from the previous beat, lane and sample select, mask compare,
       fragment allocation
   * - A6
     - 6
     - per-lane word address, dropped and cleared lanes removed, reorder
       buffer entry, store-data queue read address
   * - W
     - 6
     - rewritten line merged into its write-buffer entry, written into its
       bank or into a new entry; dirty bit set
   * - L7
     - 7
     - L1 request assembled from the address and the queue's read data into
       the east-edge flops

A request accepted in cycle 0 is on ``l1_req_valid`` in cycle 8, the
architecture's limit, so there is no spare stage. This holds for a one-tile
beat that hits, finds Q0 and F1 free of older work and meets no
backpressure. A beat whose lanes span tiles leaves F1 as one tile-beat per
cycle, so tile n follows tile n - 1 by one cycle, and beats behind it wait as
under backpressure.

All lanes of a tile share the tile index, so the per-lane work in A6 is one
add and one 8:1 multiplexer of precomputed fragment-plane offsets. The R5
result feeds the next beat's R5 through one registered select, which closes
the mask compare, the fragment allocation and the forward to the next
same-pixel store in one cycle. R5 is the block's tightest loop, estimated at
about 1,070 of its 1,141 ps in LVT, so it gets SLVT first and its allocators
sit in the middle of the data channel.

Nothing stalls after T3. The front end admits a tile-beat only when it holds
its credits, and the write buffer is protected by ``issue_hold``, which holds
the beat in F2. The back end returns each credit exactly once, and a credit
counts from the end of the cycle in which it returns:

.. list-table::
   :header-rows: 1

   * - credit
     - count
     - taken by
     - returned
   * - reorder buffer
     - 64
     - every tile-beat, config, flush and beats without lanes included
     - one cycle after its entry is read out
   * - L1 request queue
     - 8
     - every tile-beat
     - one cycle after its request leaves the queue head for the L1 port, or
       one cycle after A6 for a tile-beat without an L1 request
   * - store-data queue
     - 64
     - each store, with the first tile-beat of its last beat
     - when the store's last tile-beat is read out of the reorder buffer

Front end
~~~~~~~~~

Each ``rf_`` input pin feeds only its own Q0 flop, and the port flops load
only while the ready register is high. Ready is set when the skid entry or the
port register will be empty in the next cycle. It counts a beat as arriving
whenever ready was high, so ``rf_req_ready`` drops for one cycle after a stall
even when nothing arrived.

F1 sends the tiles of a beat in order of their lowest live lane, one a cycle.
A beat without live lanes, and every config and flush beat, leaves as one
tile-beat marked first and last. Lanes that are not valid carry undefined
pixel and sample fields.

The channel beats of a store merge into a register of one texel per lane:
each beat packs its channel in its own descriptor's format and sets
``texel = (old & ~mask) | (bits & mask)`` for every lane, whatever the lane's
mask bit. Beats before the last are absorbed in one cycle and take no credit.
The register restarts from zero once the first tile-beat of the last beat has
left F1. Software must not put a beat of another operation between the
channel beats of a store, because the merge would carry on across it. Each
store takes one store-data queue index, 0 to 63 in order, with the first
tile-beat of its last beat, and its texels are written in the first F2 cycle
of that tile-beat only, never again on a replay.

A config beat leaves F1 only when all three credit counters are full, F2 and
the replay buffer are empty and no replay is pending. The descriptor words
are written at the edge at which the config enters F2, so the next beat reads
the new values.

Back end
~~~~~~~~

A6 gives every tile-beat a reorder-buffer entry in order, and the entry index
is the ``l1_req_id``. An entry without an L1 request is complete when it is
allocated. A tile-beat in A6 in cycle n reaches ``l1_req_valid`` in cycle
n + 2 when the L1 request queue and its skid are empty. The queue head is the
L7 request, and its store data is read from the store-data queue in the
cycle in which it becomes the head.

The return path reads the reorder buffer in order, copies the format and the
clear texel at read-out, and unpacks one response beat a cycle into the
output merge register. A beat of k tile-beats and C response beats holds that
register for k + C - 1 cycles, so single-channel one-tile beats flow one a
cycle. The return path is pipelined freely, since no latency is specified for
it. ``l1_rsp_ready`` is a register, and the unit takes one L1 response every
cycle.

Mask cache
----------

The cache has 512 lines of 256 bits in 128 sets of four ways. A line holds
the masks of one tile: eight pixels of eight samples at 4 bits. The set of a
line address is ``{line[6:1], line[1] ^ line[0]}`` and its tag is
``line[34:7]``. Set bit 0 selects the data bank. Because tiles are stored in
2 x 2 groups, horizontally and vertically adjacent tiles fall in different
banks. The tags of all four ways are read from two 128x64 macros at the end
of F2 and compared in T3. The valid bits (512), the dirty bits (eight a
line, one for each pixel) and the pseudo-LRU state (128 x 3 bits) are flops,
so a reset or a flush clears them at once. A write-back carries the line's
eight dirty bits as its pixel mask, so the L2 keeps the pixels that another
core has written into the same tile.

A beat captured from F2 at the end of cycle c is in T3 in cycle c + 1, in D4
in c + 2, in R5 in c + 3, and on the A6 input and in W in c + 4. Config and
flush beats and beats without a valid lane skip the lookup and pass with
their lanes zeroed.

Write buffer
~~~~~~~~~~~~

A store whose mask line changed writes it back in W, one cycle after R5, in
the first of these ways that applies:

1. into the write-buffer entry of its line (merge);
2. straight into its bank, when T3 does not read that bank in the same
   cycle (direct write);
3. into the lowest-numbered free entry of the four-entry write buffer.

W sets the dirty bits of the pixels whose codes the store changed, in each
case. The allocators flag those pixels beside their new codes, and R5
registers the flags, so no 256-bit compare follows the rewrite. Loads, and stores that change
nothing, write nothing. While the two banks alternate, T3 mostly reads the
other bank, so most lines go straight into their bank. In a 2 x 2 footprint
(banks 0, 1, 1, 0) half the stores pass through the buffer and drain in the
cycles in which T3 reads the other bank, so at most two entries are in use, and in a stream
that stays in one bank every new line does.

T3 reads its bank for every load or store unless the line is in the buffer,
also when the tag then misses. D4 takes the newest copy of the line: the W
register when W holds the same line, else the matching entry, else the bank
data read in T3. A beat one cycle behind another on the same line takes that
beat's result from the W register in R5. That select is decided in D4 and
registered once per pixel word, so each copy drives 32 multiplexers and no
wide buffer tree. For example, with stores to tile A in cycles 0 and 1 and a
load of A in cycle 3, the load's D4 finds the first store in its entry and
the second in W, and takes W.

Each bank drains one entry in a cycle when T3 does not read it and W does not
write it directly: the lowest-numbered valid entry of that bank that no beat
in T3, D4 or R5 has matched. Matched entries are pinned because T3 skipped the
bank read for the beat that matched, and because the hold below counts a beat
in R5 with a match as having an entry. An entry that W merges into in the
cycle it drains stays valid with W's data, since the bank got the older copy.

``issue_hold`` is a register. It is high while the miss handler is busy, and
for one cycle when the beat in D4 is a store without an entry and the entries
left after the cycle, plus one when R5 holds an unpinned store while a load or
store is captured into T3, number four. A store in D4 needs an entry two
cycles later only if the beat captured in the next cycle reads its bank, and
the hold keeps T3 empty instead, so the store writes directly. A store in R5
needs an entry one cycle later when the beat captured now reads its bank,
which is the extra one. The miss handler uses the banks only once the
pipeline and the buffer are empty, so drains and direct writes ignore it.

A rewriting store needs a read and a write of its bank. With the grouped tile
order, the four beats of a rectangular 32-lane footprint (2 x 2, 1 x 4 or
4 x 1 tiles) alternate banks, so first writes to a cleared surface run at one
beat a cycle. A rewriting stream that stays in one bank runs at one beat
every two cycles at worst, because a single-port bank cannot read and write
in one cycle. The withdrawn shape had the same limit. Measured on the RTL:

.. list-table::
   :header-rows: 1

   * - store stream
     - cycles per beat
     - testbench
   * - back-to-back stores to one pixel
     - 1.000
     - mask cache unit
   * - first writes over 2 x 2, 1 x 4 and 4 x 1 footprints
     - 1.000
     - mask cache unit and top level
   * - first writes and rewrites over 2 x 2 footprints, a new group each
       instruction or the same group again
     - 1.000
     - mask cache unit
   * - one bank, 16 lines in turn, 256 beats
     - 1.741
     - mask cache unit
   * - one bank, each line once, beats 8 to 31 of 32
     - 2.043
     - top level

The cycle model of the write buffer in the document "Mask cache protocol
models" (section "Issue rates") gives the same figures for the same streams.
The excess over 2 in the top-level run is the end of a short stream: a long
stream with each line once stays below 2.

Misses and replay
~~~~~~~~~~~~~~~~~

A miss in T3 in cycle c0 stops issue. ``replay_req`` and ``issue_hold`` are
high in c0 + 1. The beat in T3 in that cycle is dropped without touching the
LRU bits or the banks, and the beat in F2 is cancelled and does not count as
issued. The front end keeps every tile-beat, with its finished line address
and texel base, in a three-entry replay buffer from the cycle it leaves F2
(or is cancelled there) until ``t3_retire`` frees it. ``t3_retire`` is a
register that pulses in the cycle after a beat leaves T3 for good: a hit, a
beat without lookup, or an accepted flush. In a replay cycle it is applied
first. F2 is empty in the cycle after ``replay_req``, then reloads the replay
entries oldest first, and may do so while ``issue_hold`` is high. F1 resumes
after the last one.

The miss handler waits until D4, R5, W and the write buffer are empty. It
reads the set's tags, picks the victim (the lowest invalid way, else the
pseudo-LRU way), reads a dirty victim into the line register and writes it
back over the L2 link, then requests the new line. Write-back and fill go
strictly one after the other, so at most one fill is outstanding and a line is
never written back while a fill of it is outstanding. The fill goes into both
halves of the bank and into the tag in one cycle, with valid set and dirty
cleared, and ``issue_hold`` falls in the next cycle. Nothing evicts between
the fill and the replayed beat's T3 cycle, so the replayed beat hits and
every miss completes its own beat first.

A flush beat in T3 gives ``replay_req`` and ``t3_retire`` together, and the
younger beats are replayed. The flush waits as a miss does, then walks sets 0
to 127 and ways 0 to 3: one cycle for a set without a valid dirty line, and
about three for each valid dirty line, which is read into the line register
and written back. It then waits until the link has no write-back pending,
clears every valid, dirty and LRU bit in one cycle, and passes the flush beat
to A6 without lanes in the cycle in which ``issue_hold`` falls. A flush of a
clean cache takes about 130 cycles.

L2 link
~~~~~~~

The link crosses the clocks through two four-deep asynchronous FIFOs with
Gray-coded pointers and two-flop synchronizers (``mslsu_sync``). The FIFO
words are read only under the synchronized pointers. The core side keeps
every L2 transaction until its response arrives, in four retention entries: a
fill by its address, a write-back with its data and pixel mask. The id is the entry number,
used in order 0, 1, 2, 3, 0, and the cache's request is taken when the next
entry in that order is free. ``writes_pending`` covers every waiting
write-back, sent or not, and a fill is returned as a one-cycle pulse with the
data held. A response is matched to its entry by id and write flag. The
fabric side sends requests in the order the core side took them, at most one
every two fabric cycles. The port behaviour, the reset rules and the rule on
fills and write-backs of one line are in the MSLSU interface document.

Each side of the link has a reset handshake (``mslsu_l2_handshake``) with four
phases in Gray code: running, stopped, clearing and released. The core side
leads. It stops when its synchronizers show either reset, moves to clearing
once the fabric side shows stopped, to released once the fabric side shows
clearing and neither reset is seen, and to running once the fabric side shows
released. The fabric side takes each phase from its synchronizer of the core
side's phase. A side pushes and pops only while running, clears its pointers
and FIFO words only from its own clearing register, and holds its copy of the
other side's pointer at zero while clearing and released. Every signal from
the other domain passes a two-flop synchronizer, so inside each domain every
FIFO flop is cleared by a register of its own clock, a timed path. The plan's
FIFO reset by the AND of both pins did not have this: one side could clear its
pointers an edge before the other and send a stale word (review item C2).

- ``rst_core_n`` alone clears the core side, and ids restart at 0. The fabric
  side keeps its port register until the L2 takes it and keeps counting the
  transactions that the L2 holds. It may pop up to two more requests, one
  every two cycles, in the three fabric cycles before its synchronizer shows
  the reset, and counts those too. It drops every response until the count is zero, and holds the
  request FIFO for as long. Holding and dropping must end together, or the
  first new fill loses its response.
- ``rst_fabric_n`` alone clears the fabric side and its count. The core side
  keeps every entry, rewinds its sender while the FIFOs clear, and may still
  take requests into free entries. After the handshake it resends every
  waiting entry, oldest first with its original id and pixel mask, then
  continues with new ones.
- The fabric side's phase register always copies the core side's phase
  through its synchronizer, so every step on either side changes one bit. A
  fabric side that sees a reset while running or released keeps copying the
  phase, but neither pushes nor pops, and shows a reset to the core side
  until the next round has cleared the FIFOs. For example, a fabric reset in
  the one fabric cycle of released that the core side may not sample leaves
  the fabric phase at released, the core side steps to running, sees the
  reset and stops again, and both clear in the next round.
- The phase registers have no reset and may power up with any value, and the
  next-phase logic takes an unknown value in RTL simulation as stopped. Both
  resets are asserted at power-up, and neither side pushes or pops while it
  sees a reset, so the first round clears every FIFO pointer and word before
  the FIFOs are used. The link model starts from every pair of phases with
  both resets asserted and the pointers at zero, and the four-state reset
  simulation starts with every flop unknown.

The handshake delays the first L2 request after a release by about six core
and three fabric cycles (core reset) or six of each (fabric reset). The L2
link model checks the handshake with both resets at any time and finds no
stale word popped as a request or a fill, and no deadlock.

Memories
--------

The unit uses 14 macros and never the withdrawn ``fakeram7_256x256``. Every
macro sits behind a wrapper (``mslsu_sram_1rw``, ``mslsu_sram_1r1w``) that
holds the read data until the next read. The read data is undefined until the
first read. The 1R1W wrapper never reads and writes one entry in the same
cycle. The kit has no model for ``fakeram7_128x64`` and a ``fakeregfile``
model with the wrong ports, so the project has its own models of both.

.. list-table::
   :header-rows: 1

   * - array
     - words x bits
     - macro
     - count
     - organization
   * - mask tags
     - 128 x 128
     - ``fakeram7_128x64`` (1RW)
     - 2
     - word = set; ways 0 and 1 in one macro, 2 and 3 in the other, 32 bits
       a way; both read on each lookup
   * - mask data
     - 512 x 256
     - ``fakeram_256x128`` (1RW)
     - 4
     - bank = set[0]; each bank is a low and a high macro holding bits
       [127:0] and [255:128]; word = {way, set[6:1]}
   * - store-data queue
     - 64 x 256
     - ``fakeregfile_64x64`` (1R1W)
     - 4
     - two lanes of packed texels per macro
   * - load-return reorder buffer
     - 64 x 256
     - ``fakeregfile_64x64`` (1R1W)
     - 4
     - two lanes of returned texels per macro

Each array's words and bits are covered exactly: the tag macros give
128 words x 2 x 64 bits for 4 ways of 32 bits, the data banks give
2 x 256 words x 2 x 128 bits for 512 lines of 256 bits, and each queue gives
64 words x 4 x 64 bits. The memory map that the build checks against the
synthesized netlist holds the same pairing with instance names.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``fakeram_256x128``
     - 16.720 x 84.000
     - 4
     - 5,617.9
   * - ``fakeram7_128x64``
     - 16.720 x 21.600
     - 2
     - 722.3
   * - ``fakeregfile_64x64``
     - 8.360 x 28.000
     - 8
     - 1,872.6
   * - total
     -
     - 14
     - 8,212.9

All macros are modelled by typical-corner views only, so every timing figure
that involves them is an estimate.

Size
----

The statement of work estimates 52,000 standard cells. That figure is an
estimate, not a target, and the design does not reach it at any allowed lane
count: first synthesis in LVT gave 65,124 cells at ``LANES`` = 4 and 83,524 at
8, before the per-pixel dirty bits and the link's reset handshake (design
review R8). ``LANES`` stays 8, because the throughput target is stated at eight
lanes and the store-data queue, the reorder buffer and the L1 data are 256
bits wide. The planned size is therefore the synthesized one: 99,984 standard
cells and 14 macros for the frozen RTL (see `RTL freeze`_), of which 25,151
are flops (25,125 ``DFFHQNx1``, 20 ``DFFHQNx2``, 2 ``DFFHQNx3`` and 4
``DFFASRHQNx1`` in the reset synchronizers) and 111 are ``ICGx2`` clock gates.
The sign-off limits bound the synthesized count at 1.5 times 104,000.

The table splits the netlist by part. Flops, clock gates and macros belong to
the part that names them, each gate to the part of the nearest flop or macro
that it feeds, and a gate that feeds only port flops or ports to the part of
the nearest flop that drives it. ``make cell-budget`` prints it from the
synthesized netlist (``scripts/cell_budget.py``, run on the netlist of run
release-4, which synthesis gives again unchanged).

.. list-table::
   :header-rows: 1

   * - part
     - flops and clock gates
     - gates
     - cells
   * - register-file port flops, skid entry and response port
     - 1,876
     - 722
     - 2,598
   * - L1 port flops and skid entry
     - 1,154
     - 1,419
     - 2,573
   * - L2 port flops
     - 559
     - 302
     - 861
   * - descriptor table
     - 1,840
     - 4,598
     - 6,438
   * - store merge and pack converters
     - 258
     - 6,871
     - 7,129
   * - front end: tile address, split, replay buffer, credits
     - 915
     - 8,605
     - 9,520
   * - per-pixel dirty bits (512 lines x 8) and their select
     - 4,096
     - 9,475
     - 13,571
   * - valid and pseudo-LRU bits
     - 898
     - 2,956
     - 3,854
   * - mask pipeline T3 to W, rewrite, miss handler
     - 1,378
     - 14,094
     - 15,472
   * - write buffer
     - 1,180
     - 544
     - 1,724
   * - SRAM wrappers (held read data and macro inputs)
     - 1,136
     - 6,131
     - 7,267
   * - L2 link FIFOs, retention entries and fabric side
     - 3,785
     - 5,964
     - 9,749
   * - L2 link reset handshake, both sides
     - 25
     - 32
     - 57
   * - reset synchronizers
     - 4
     - 3
     - 7
   * - reorder buffer
     - 3,243
     - 2,058
     - 5,301
   * - return path and unpack converters
     - 293
     - 5,585
     - 5,878
   * - L1 request queue
     - 2,618
     - 5,360
     - 7,978
   * - store-data queue control
     - 4
     - 2
     - 6
   * - tie cell driven only by a constant
     - 0
     - 1
     - 1
   * - total
     - 25,262
     - 74,722
     - 99,984

The flops are a quarter of the cells, 25,151 against the plan's estimate of
15,000. Among them are the skid entries of the three port registers (1,508),
the L2 link's retention entries and FIFO words (3,440) and one dirty bit for
each pixel (4,096). Flop groups that load under an enable take two to three
gates a flop for their input select: the dirty bits, the descriptor table and
the L1 request queue.

Clocks and resets
-----------------

``clk_core`` clocks everything but the fabric side of the L2 link, which runs
on ``clk_fabric``. The only crossings are the two FIFOs, the reset
synchronizers and the synchronizers of the link's reset handshake (phase and
reset seen, each way). Crossing paths are constrained with
``set_max_delay -datapath_only`` of 1.0 ns.

Every ``ready`` and ``valid`` output is gated by its domain's reset, which
asserts asynchronously, so no port completes a transfer at the edge where its
reset falls. Functional flops have synchronous resets, because no ASAP7 scan
flop has an asynchronous one. Only the reset synchronizers have an
asynchronous clear. Clock gates (``mslsu_clock_gate``, the kit's integrated
clock gate behind a wrapper) are forced on while their domain's reset is
asserted, so every synchronous reset takes effect. ``test_mode`` holds every
synchronized reset released and ``scan_en`` drives the test enable of every
clock gate.

Each clock has one buffered tree from its pin on the south edge, built after
placement from BUFx12 in LVT, the flavour of the flops. A leaf drives up to 30
registers within 40 um, the builder keeps its skew within 40 ps, and clock
wires are estimated on M5, on which the tree is routed. The clock gates are
part of the tree and their registers hang below them.

The SRAM clock pins are taken off the clock before the tree is built, because
the builder would otherwise give the macros a tree of their own, balanced only
coarsely against the registers. Afterwards each macro gets a BUFx12 of its own,
driven from the branch that drives the register leaf nearest to its clock pin,
so the macro is clocked with the registers around it. A 1R1W macro's two clock
pins (25 fF each) on a register leaf pushed that leaf's registers to a 72 ps
clock slew at the typical corner, over the 60 ps allowed (run record
"Release 3").

The SRAM views ask for 50 ps of hold and give 218 ps from clock to read data,
so the paths into a macro are short and the paths out of it long. After setup
repair, each macro's buffer is therefore moved up the tree one level at a
time, as long as that improves the worst hold slack at the macro's inputs at
the fast corner and the paths into the macro keep 60 ps of setup slack at the
slow corner. A level is worth 35 to 60 ps at the slow corner. In release 1.1
the four reorder-buffer, the four store-queue and one tag macro are clocked one
or two levels above their register leaves, and the other tag macro and the
four mask-data macros stay at their leaves, because the fill path into them has too little setup slack. The
buffer stands beside the tree's own buffer on the way down to the macro, so
the tapped net gains one input pin and no long wire.

The scan chains are then reordered along the clock leaves, and setup and hold
are repaired with the constraints read again for the built tree. A shift step
has only the flop's clock-to-output delay, so each chain goes from a leaf
that is clocked later to one clocked no later where one of the next four
leaves allows it, and through each leaf from later to earlier flops. Hold is
repaired with the kit's HB delay cells as well as buffers, which every other
step leaves out. In release 1.1 the ``clk_core`` registers are clocked 340.0 to 374.3 ps after the
pin at the slow corner and the ``clk_fabric`` registers 276.5 to 294.6 ps, by
the flow's own report (``flow/report_tree.tcl``).

Scan
----

Full scan in 16 chains, ``scan_in[i]`` to ``scan_out[i]``, each within one
clock domain: chains 0 to 13 on ``clk_core`` and 14 and 15 on ``clk_fabric``,
balanced within 10% inside each clock. Flops are swapped for scan flops after
the floorplan and stitched by location after the first global placement. No
chain ends on a synchronizer's first stage, and the reset synchronizers are
left out of scan. In ``scan_shift`` both clocks run at 10 ns with ``scan_en``
and ``test_mode`` at 1.

Floorplan
---------

The outline is 3:2, taller than wide, with the register-file interface on the
west long edge, the L1 on the east and the L2 link on the north. Its core
area is (cell area + 8,212.9 um2 of macros) / 0.53, with the cell area taken
from the netlist with every flop counted as its scan twin.

The plan's structures hold about 15,000 flops, about 0.36 um2 each as scan
flops, which gave a first estimate of 9,700 um2 of cells, (9,700 + 8,212.9)
/ 0.53 = 33,798 um2 and an outline near 150 x 225 um. The first netlist is
larger: 81,240 cells with 21,311 registers take 13,945.9 um2, so the core is
(13,945.9 + 8,212.9) / 0.53 = 41,809 um2. At 3:2 the width is
sqrt(41,809 / 1.5) = 167.0 um, snapped to 166.968 x 250.560 um (3,092 sites,
928 rows), and the die is 171.288 x 254.880 um with a 2.16 um margin (run
record "Placement 1", section Floorplan).

The netlist of the frozen RTL (see `RTL freeze`_) has 99,998 cells with
25,151 registers, whose cells take 17,084.9 um2 with scan flops, so the core is
(17,084.9 + 8,212.9) / 0.53 = 47,731.6 um2. The width sqrt(47,731.6 / 1.5) =
178.4 um snaps to a core of 178.362 x 267.570 um (3,303 sites, 991 rows,
47,724.3 um2), and the die is 182.682 x 271.890 um (49,669.4 um2) with the
2.16 um margin. The utilization measured at the floorplan is 53.0%.

From west to east the regions are bands over the full height below the north
band. Each width comes from the region's cell area at one common density and
its macro footprints with halos, and the widths add up to the core width:

.. list-table::
   :header-rows: 1

   * - region
     - first estimate (um)
     - first netlist (um)
     - frozen netlist (um)
     - contents
   * - west band
     - 10
     - 7.3
     - 6.6
     - RF input, skid and output flops only, fenced, on M4 and M6 pins over
       the full height
   * - front end
     - 28
     - 41.3
     - 60.3
     - descriptor table, pack converters, tile address, tag macros (MY,
       pins east) and tag compare
   * - data block
     - 56
     - 57.9
     - 55.9
     - bank 0 above bank 1; low macros MY (pins east), high macros R0 (pins
       west), facing a channel of about 22 um that holds D4, R5 and the
       write buffer
   * - back end
     - 18
     - 6.9
     - 6.2
     - A6 address, reorder-buffer control, unpack converters
   * - east
     - 38
     - 53.6
     - 49.4
     - store-data queue column (R0, pins west) and reorder-buffer column
       (MY, pins east), 112 um tall in the middle of the height, the L1
       request queue above and below them, L1 port flops at the east edge

The first netlist's regions come out at a common cell density of 46.0%, and
the frozen one's at 47.2%, its front end wider for the per-pixel dirty bits
beside the tag macros, with
each macro input counted as five hold buffers (the fakeram inputs need them at
every corner) and each interface port as one buffer. The north band is
25.9 um high (28.1 um for the frozen netlist) and holds every ``clk_fabric`` register (the L2 FIFOs, the
fabric-side logic and the fill and write-back buffers), on M5 and M7 pins.
Clock, reset and test pins and the scan pins of the 14 ``clk_core`` chains are
on the south edge near the middle. The scan pins of the two ``clk_fabric``
chains are in the middle of the north edge, beside the fabric band, because
their port budget (see `Timing budgets`_) does not cover the wire from the
south edge (design review R7). The reset-gated ready and valid outputs of the
west and east edges sit at the south end of their edges, closest to the
reset. Signals cross macros on M5 to M7, which the macros leave free.

Pins per edge:

.. list-table::
   :header-rows: 1

   * - edge
     - groups
     - pins
     - layers
     - edge length (um)
     - mean pitch (um)
   * - west
     - RF request 654, RF response 283
     - 937
     - M4, M6
     - 267.6
     - 0.29
   * - east
     - L1 request 577, L1 response 264
     - 841
     - M4, M6
     - 267.6
     - 0.32
   * - north
     - L2 request 304, L2 response 261, fabric scan 4
     - 569
     - M5, M7
     - 178.4
     - 0.31
   * - south
     - clocks, resets, test and core scan 34
     - 34
     - M5, M7
     - 178.4
     - placed near the middle

On two layers each pin gets about twice the mean pitch on its own layer,
more than ten M4 or M5 tracks.

Timing budgets
--------------

The targets are set at the slow corner (SS, 0.63 V, 100 C), and hold is also
checked at the fast corner, with 5% on-chip variation. Setup uncertainty is
35 ps on ``clk_core`` and 30 ps on ``clk_fabric``, hold uncertainty 8 ps.

.. list-table::
   :header-rows: 1

   * - path
     - outside
     - inside the block
   * - ``clk_core`` register to register
     - 
     - 1176 - 35 = 1141 ps, before 5% OCV
   * - RF inputs and outputs
     - 765 ps
     - 1176 - 765 - 35 = 376 ps, so every RF port has a flop within about
       20 um of its pin
   * - L1 inputs and outputs
     - 530 ps
     - 1176 - 530 - 35 = 611 ps
   * - L2 inputs and outputs (``clk_fabric``)
     - 400 ps
     - 1000 - 400 - 30 = 570 ps
   * - ``clk_fabric`` scan ports in functional mode
     - 765 ps
     - 1000 - 765 - 30 = 205 ps
   * - clock crossings
     -
     - 1.0 ns, data path only
   * - reset pins to the gated ready and valid outputs and the synchronous
       resets
     -
     - 1.0 ns, asserted at any time
   * - macro clock to output, setup and hold
     -
     - 218, 50 and 50 ps in the typical view, 240, 55 and 55 ps with the 10%
       derate that a typical-only view needs

Port registers on each clock must arrive within 5% of the period of their
mean (59 ps on ``clk_core``, 50 ps on ``clk_fabric``). SLVT is at most 28% of
the cells and LVT is the main flavor.

Power
-----

Signals route on M1 to M7. The grid is the cells' M1 and M2 rails and straps
on M8 (horizontal) and M9 (vertical), joined by via stacks through M3 to M7.
The block's power pins are the M9 straps, 1.0 um wide, one of each net every
10.8 um, and every 5.4 um east of the mask-data banks, where the rows end at
the register-file columns and are fed from one side only. The SRAMs' M4 power
pins take stacks where the M9 straps cross them. Each register file's pins are
covered by 0.3 um M8 straps, fed by the M9 straps that cross them, with a stack
in the middle of every pin. Those stacks take at most eight cut columns, since
the rule deck allows M7 no wider than 0.64 um. M8 also has 0.1 um straps of each net every 10.8 um,
tied to M9 only.

For IR analysis each 256x128 macro draws 3 mW and each 64-bit macro 1.5 mW:
4 x 3 + 10 x 1.5 = 27 mW, on top of what their Liberty views give. The
specification allows 3% static drop per rail at its slow corner's 0.63 V,
18.9 mV, and the chip's grid above the block's M9 pins adds its own drop to
the block's. The drop is computed from the typical corner's power (0.7 V) on
the testbench's workload. The block holds its drop from its M9 pins to 1.5% of
that 0.7 V, 10.5 mV (1.67% of 0.63 V), and leaves at least 8.4 mV to the chip.

The drop is local, not spread over the grid. A register file draws about 8.9 mA
through 18 pins a net, 0.49 mA a pin, and the drop analysis takes that current
at the middle of each pin, so each pin's path from M9 counts: a stack's single
V5 cut (the platform's via rule allows one) is 11.8 ohm, and 3 um of the 0.096 um
M4 pin another 15 ohm. Hence the stack in the middle of each pin. A row that
ends at a macro is fed from one side only, and its M1 and M2 rails, 0.018 um
each, are 28 ohm/um together, so the last strap of each net must lie within a
few microns of the row's end. Hence the denser straps east of the banks, where
the clock buffers of the register-file columns sit at such ends. West of them
the 10.8 um pitch leaves five row ends, beside the tag and bank macros, where
one net's last strap on the rows' side is 6.1 to 7.3 um away or missing, and
releases 1.2 and 1.3 put two large clock buffers at one of them (12.2 and
14.4 mV on VDD). So wherever a net's nearest strap on the rows' side of an end
is over 6 um away, a strap of that net goes just inside the end: ``VSS`` at
5.43, 31.52 and 102.60 um and ``VDD`` at 64.83 and 90.89 um. They keep 2.2 um
from every other strap middle, because pdngen left out straps 1.5 um from
another without a message.

Verification
------------

A SystemVerilog reference model and a self-checking top-level testbench check
every response and every L1 and L2 request. The testbench is written from the
MSLSU interface document by an author other than the RTL's. Its workload run
streams single-channel 32-lane loads and stores on metadata hits, one tile
per beat, including back-to-back stores to one pixel, and prints::

    FIGURE lanes 8
    FIGURE instruction_interval_cycles <mean completion interval in the steady state>
    FIGURE hit_latency_cycles <largest hit latency seen>

A hit latency of n cycles means that ``l1_req_valid`` is first high with the
beat at the nth rising edge of ``clk_core`` after the edge at which ``rf_req``
transferred it, over beats that qualify as in `Pipeline`_. Split beats are
checked against their own rule. The locked goals are ``bench_max_hit_latency_cycles`` at most 8 and
``bench_instruction_interval_cycles * bench_lanes / 32`` at most 1.0.

Protocol model checking
~~~~~~~~~~~~~~~~~~~~~~~

The L2 link protocol and the mask cache pipeline are model-checked in Murphi
at the smallest sizes at which requests collide (document "Mask cache
protocol models", with the sizes, state counts and run times). The link
model, with both resets at any time, shows that no old response reaches the
cache, that a fill returns the last written-back data of its line and that
every transaction is answered. The pipeline model follows the RTL cycle by
cycle from F2 to W, with the write buffer's direct writes, drains and pins,
the D4 sources, the R5 forward, ``issue_hold``, the miss handler, the flush
walk and the replay of three beats. It shows that no rewrite is lost, that
every beat works on the latest line, that the L2 holds the latest lines after
a flush, that beats stay in order and that nothing deadlocks.

The miss handler, the flush walk and the write-buffer drain were written
before the pipeline model had results, and the first pipeline model checked
the plan's scheme, in which R5 always writes the buffer. The pipeline model
was then rewritten to the implemented scheme and checks it after the fact.
Each of its rules, broken, gives a counterexample, which is a testbench
sequence in that document.

RTL freeze
----------

The RTL is frozen at commit 1f363ff, the last change to ``rtl/`` (the L2
link's pixel mask port and reset handshake). Its netlist sets the outline
above, which joins the limits as the goal on ``die_area_um2``:

.. list-table::
   :header-rows: 1

   * - figure
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 178.362
     - 267.570
     - 47,724.3
   * - die
     - 182.682
     - 271.890
     - 49,669.4

The utilization at the floorplan is 53.0% and the aspect ratio 1.500. From
the freeze on, the outline is a setting of the floorplan (``DIE_AREA`` and
``CORE_AREA`` in ``flow/config.mk``), no longer derived from the netlist, so
a later netlist change does not move it. The floorplan step reports the
utilization that results beside the outline that the netlist would give at
53% and 3:2, and the floorplan check holds the core and die to the table
above. A later change to the RTL needs a reason from a report, a review item
or a failing test, and is recorded in its commit message and in the run
records.

