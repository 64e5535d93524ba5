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
     - ``LANES`` = 8 in ``mslsu_pkg``; the architecture allows 4 to 8
   * - modules
     - prefix ``mslsu_``, one module per file

Pipeline
--------

A beat goes through eight core-clock stages from the request port to the L1
request port:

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
     - descriptor read, tile coordinates, one-tile check and split, first
       half of the tile-index products; store channels packed and merged
   * - F2
     - 2
     - tile index, mask line address, set and tag, tag macro address; packed
       texels written to the store-data queue
   * - T3
     - 3
     - tag read and 4-way compare, write-buffer search, data macro address,
       miss detection
   * - D4
     - 4
     - data read, low and high halves joined, second write-buffer search,
       line register
   * - R5
     - 5
     - forward from the previous beat, lane and sample select, mask compare,
       fragment allocation, write-buffer update
   * - A6
     - 6
     - per-lane word address, dropped and cleared lanes removed, reorder
       buffer entry, store-data queue read address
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
result feeds the next beat's R5 directly, which closes the mask compare, the
fragment allocation and the forward to the next same-pixel store in one
cycle. R5 is the block's tightest loop, estimated at about 1,070 of its
1,141 ps in LVT, so it gets SLVT first and its allocators sit in the middle
of the data channel.

Nothing stalls after T3. The front end admits a tile-beat only when the
reorder buffer (64 entries), the L1 request queue (8 entries) and, for the
first tile of a store, the store-data queue (64 entries) have room. The
write buffer is protected by ``issue_hold``, which holds the beat in F2. The
return path (reorder-buffer read, unpack, RF output flops) is pipelined
freely, since no latency is specified for it.

Mask cache
----------

The cache has 512 lines of 256 bits in 128 sets of four ways. A line holds
the masks of one tile: eight pixels of eight samples at 4 bits. The set of a
line address is ``{line[6:1], line[1] ^ line[0]}`` and its tag is
``line[34:7]``. Set bit 0 selects the data bank. Because tiles are stored in
2 x 2 groups, horizontally and vertically adjacent tiles fall in different
banks. The tags of all four ways are read in T3 from two 128x64 macros.
Valid and dirty bits (512 each) and the pseudo-LRU state (128 x 3 bits) are
flops, so a reset or a flush clears them at once.

Write buffer
~~~~~~~~~~~~

A rewritten line goes into a four-entry write buffer instead of its bank,
and back-to-back stores to one pixel or one tile never touch the macro. The
buffer follows these rules:

- T3 searches the buffer by line address and skips the bank read on a hit.
  D4 searches it again, so it picks up the entry that R5 wrote while the beat
  was in T3, and takes that newer copy over the bank data. A beat that
  follows a store to the same line by one cycle takes the store's R5 result
  through the R5 forward instead.
- R5 updates the entry of its line if there is one. Otherwise it takes an
  entry that was free at the start of the cycle.
- In a cycle, each bank drains at most one entry, the lowest-numbered valid
  entry of that bank, and only when neither T3 nor the miss handler reads or
  writes the bank. The entry that T3 matches in that cycle never drains,
  because T3 skipped the bank read and D4 still needs the entry.
- An entry that drains in the cycle in which R5 rewrites its line stays
  valid with R5's data and drains again later.
- A drained entry sets the dirty bit of its way.

``issue_hold`` is a register. It is asserted while the miss handler is busy,
and when the lines of the entries that stay after the cycle, together with
the lines of the stores in T3, D4 and R5, number four or more. An entry does
not stay when it is the lowest-numbered valid entry of a bank that T3 does
not use in that cycle. T3 uses its bank whenever it holds a load or a store,
even on a buffer hit. Every term is known one cycle ahead from next-state
values. Counting lines rather than stores lets stores to one line run back
to back, and leaving out the entry that drains keeps first writes with
alternating banks at one beat a cycle.

A rewriting store needs a read and a write of its bank. With the grouped tile
order, the four beats of a rectangular 32-lane footprint (2 x 2, 1 x 4 or
4 x 1 tiles) alternate banks, so first writes to a cleared surface run at one
beat a cycle with both banks busy every cycle. A rewriting stream that stays
in one bank runs at one beat every two cycles, because a single-port bank
cannot read and write in one cycle. The withdrawn shape had the same limit.

Misses and replay
~~~~~~~~~~~~~~~~~

A miss in T3 stops issue. ``replay_req`` pulses in the next cycle and cancels
the missed beat, the beat that entered T3 behind it and the beat in F2. The
front end keeps every beat from F2 until it leaves T3 for good in a
three-entry replay buffer, which is exactly enough for these three. The beat
killed in T3 in the replay cycle changes no cache state.

The miss handler waits until the older beats have passed R5, drains the write
buffer, and picks the victim way (an invalid way first, then pseudo-LRU). A
dirty victim is read from its bank and written back over the L2 link. The
handler then requests the new line, writes it into both halves of the bank
and into the tag, and lets issue restart at the missed beat. Nothing evicts
between the fill and the replayed beat's T3 cycle, so the replayed beat hits
and every miss completes its own beat first.

A flush beat is taken in T3 like a miss: the younger beats are replayed, and
the flush waits for the older beats to pass R5 and drains the write buffer.
It then writes back every valid dirty line, waits until the L2 has answered
every write-back, clears all valid and dirty bits and passes on to A6 for its
response.

L2 link
~~~~~~~

The link crosses the clocks through two four-deep asynchronous FIFOs with
Gray-coded pointers and two-flop synchronizers (``mslsu_sync``). The FIFO
words are read only under the synchronized pointers. The core side keeps
every L2 transaction until its response arrives: a fill by its address, a
write-back with its data. It has at most four transactions with 2-bit ids and
one fill at a time, and write-backs are posted. The L2 keeps same-line order, so
a fill that follows a write-back of its own line returns that data.

The FIFOs are reset by either reset, released through each domain's own
synchronizer. Everything else is reset by its own domain only:

- ``rst_core_n`` alone empties the unit. The fabric side sees the link reset
  while its own domain runs, and from then on drops every L2 response and
  holds the request FIFO until its count of outstanding transactions is
  zero. Holding and dropping must end together, or the first new fill loses
  its response.
- ``rst_fabric_n`` alone empties the fabric side and the FIFOs, and the L2
  is reset with it. The core side stops, and after the release it resends
  every unanswered transaction from the oldest, with its id, then continues
  with new ones.

Memories
--------

The unit uses 14 macros and never the withdrawn ``fakeram7_256x256``. Every
macro sits behind a wrapper (``mslsu_sram_1rw``, ``mslsu_sram_1r1w``) that
holds the read data until the next read. The 1R1W wrapper never reads and
writes one entry in the same cycle. The kit has no model for
``fakeram7_128x64`` and a ``fakeregfile`` model with the wrong ports, so the
project has its own models of both.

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

Clocks and resets
-----------------

``clk_core`` clocks everything but the fabric side of the L2 link, which runs
on ``clk_fabric``. The only crossings are the two FIFOs and the reset
synchronizers. Crossing paths are constrained with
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

From west to east the regions are bands over the full height below the north
band. Each width comes from the region's cell area at one common density and
its macro footprints with halos, and the widths add up to the core width:

.. list-table::
   :header-rows: 1

   * - region
     - first estimate (um)
     - first netlist (um)
     - contents
   * - west band
     - 10
     - 7.3
     - RF input, skid and output flops only, fenced, on M4 and M6 pins over
       the full height
   * - front end
     - 28
     - 41.3
     - descriptor table, pack converters, tile address, tag macros (MY,
       pins east) and tag compare
   * - data block
     - 56
     - 57.9
     - bank 0 above bank 1; low macros MY (pins east), high macros R0 (pins
       west), facing a channel of about 22 um that holds D4, R5 and the
       write buffer
   * - back end
     - 18
     - 6.9
     - A6 address, reorder-buffer control, unpack converters
   * - east
     - 38
     - 53.6
     - store-data queue column (R0, pins west) and reorder-buffer column
       (MY, pins east), 112 um tall in the middle of the height, the L1
       request queue above and below them, L1 port flops at the east edge

The first netlist's regions come out at a common cell density of 46.0%, with
each macro input counted as five hold buffers (the fakeram inputs need them at
every corner) and each interface port as one buffer. The north band is
25.9 um high and holds the L2 FIFOs, the fabric-side logic and the fill and
write-back buffers, on M5 and M7 pins. Clock, reset and scan pins are on the
south edge near the middle, and the reset-gated ready and valid outputs of the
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
     - 250.6
     - 0.27
   * - east
     - L1 request 577, L1 response 264
     - 841
     - M4, M6
     - 250.6
     - 0.30
   * - north
     - L2 request 296, L2 response 261
     - 557
     - M5, M7
     - 167.0
     - 0.30
   * - south
     - clocks, resets, test 38
     - 38
     - M5, M7
     - 167.0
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
   * - clock crossings
     -
     - 1.0 ns, data path only
   * - macro clock to output and setup
     -
     - 218 and 50 ps in the typical view, 240 and 55 ps with the 10% derate
       that a typical-only view needs

Port registers on each clock must arrive within 5% of the period of their
mean (59 ps on ``clk_core``, 50 ps on ``clk_fabric``). SLVT is at most 28% of
the cells and LVT is the main flavor.

Power
-----

Signals route on M1 to M7. The grid is the cells' M1 and M2 rails and straps
on M8 (horizontal) and M9 (vertical), joined by via stacks. The macros' M4
power pins are reached by stacks from the straps over them. The block's power
pins are the M9 straps.

For IR analysis each 256x128 macro draws 3 mW and each 64-bit macro 1.5 mW:
4 x 3 + 10 x 1.5 = 27 mW. With about 40 mW of logic the block draws about
67 mW, near 100 mA per rail. The specification allows 3% static drop per
rail, 21 mV at the typical 0.7 V, so the grid from the M9 pins to any cell
must stay below about 0.2 ohm. This 3% is the block's own share, measured
from its M9 pins. The drop of the chip's grid above them adds to it and is
budgeted at chip level. The east region is the densest, so its M9 straps are
no more than about 28 um apart.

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

Hit latency counts from the acceptance cycle at ``rf_req`` to the cycle in
which ``l1_req_valid`` first carries that beat, over beats that qualify as in
`Pipeline`_. Split beats are checked against their own rule. The locked goals
are ``bench_max_hit_latency_cycles`` at most 8 and
``bench_instruction_interval_cycles * bench_lanes / 32`` at most 1.0.

Protocol model checking
~~~~~~~~~~~~~~~~~~~~~~~

The L2 link protocol and the mask pipeline from T3 to R5 were model-checked
in Murphi before their RTL, at the smallest sizes at which requests collide
(document "Mask cache protocol models"). The link model, with both resets at
any time, has 701,982 states and shows that no old response reaches the
cache, that a fill returns the last written-back data of its line and that
every transaction is answered. The pipeline model, with two sets of two ways,
a two-entry write buffer and the three-entry replay buffer, has 1,935,942
states and shows that no rewrite is lost, that every load sees the latest
store, that the L2 holds the latest lines after a flush, that beats stay in
order and that nothing deadlocks.

The models fixed the write-buffer rules above: the plan's hold on a full
buffer loses a rewrite, the drain of the entry that T3 matched leaves D4
without data, and freeing an entry that R5 rewrites while it drains drops the
rewrite. Each broken rule is kept as a variant that the model must reject,
and each counterexample is a testbench case.
