MSLSU interface
===============

The multisample storage-image load-store unit (``mslsu``) serves image loads
and stores from the shader core's operand collectors. A request beat carries
up to eight lanes, each with pixel coordinates, a layer, a sample index and,
for stores, 32 bits of channel data. The unit looks up each lane's sample in
the fragment-mask cache, rewrites the mask on stores, and sends one L1
request per tile of the beat. Load data returns from the L1 in any order,
is put back in request order, converted to FP32 and returned to the register
file. Mask lines are filled from and written back to the L2 over a link on
the fabric clock.

This document gives everything that is seen at the ports, fully enough to
build a checking testbench from it. The internal design is in the MSLSU
design specification.

Clocks, resets and handshakes
-----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk_core``
     - 1
     - in
     - core clock, 850 MHz (period 1176 ps), clocks the ``rf_`` and ``l1_``
       ports
   * - ``clk_fabric``
     - 1
     - in
     - fabric clock, 1.0 GHz, asynchronous to ``clk_core``, clocks the
       ``l2_`` ports
   * - ``rst_core_n``
     - 1
     - in
     - core domain reset, active low, asserted asynchronously, released
       through a synchronizer on ``clk_core``
   * - ``rst_fabric_n``
     - 1
     - in
     - fabric domain reset, active low, asserted asynchronously, released
       through a synchronizer on ``clk_fabric``
   * - ``test_mode``
     - 1
     - in
     - 1 in scan test: holds every synchronized reset released
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - 16
     - in
     - scan chain inputs, chains 0 to 13 on ``clk_core``, 14 and 15 on
       ``clk_fabric``
   * - ``scan_out``
     - 16
     - out
     - scan chain outputs, driven by the stitched chains only

``test_mode`` and ``scan_en`` are 0 in functional operation. In scan shift
both clocks run at 10 ns with ``test_mode`` and ``scan_en`` at 1.

Every interface is a valid/ready link. A beat transfers at a rising edge of
its clock when ``valid`` and ``ready`` are both high. A source that raises
``valid`` keeps it high and its payload stable until the beat transfers. The
unit does so on its outputs and requires it of the register file, the L1
and the L2 on its inputs. The only exception is reset, see `Resets`_. Per-lane
fields are packed vectors with lane 0 in the low bits.

The unit's ready outputs are driven by registers and gated by their domain's
reset (see `Resets`_). ``rf_req_ready`` can stay low for one
cycle after a stall even when no beat arrived in it. ``l1_rsp_ready`` is high
in every cycle outside reset, so the unit takes one L1 response a cycle. On
the L2 link the unit offers at most one request every two ``clk_fabric``
cycles and lowers ``l2_rsp_ready`` for at least one cycle after each response
it takes.

Register-file request (west edge, clk_core)
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``rf_req_valid``
     - 1
     - in
     - request beat offered
   * - ``rf_req_ready``
     - 1
     - out
     - the unit accepts the beat; a register
   * - ``rf_req_op``
     - 2
     - in
     - 0 load, 1 store, 2 config, 3 flush
   * - ``rf_req_desc``
     - 3
     - in
     - image descriptor (0 to 7); the descriptor written by a config beat
   * - ``rf_req_channel``
     - 2
     - in
     - store: channel carried by this beat; config: word group; ignored
       for load and flush
   * - ``rf_req_last``
     - 1
     - in
     - store: last beat of the request; ignored for the other operations
   * - ``rf_req_tag``
     - 12
     - in
     - returned unchanged with the response
   * - ``rf_req_lane_mask``
     - 8
     - in
     - active lanes; ignored for flush
   * - ``rf_req_x``
     - 8 x 16
     - in
     - pixel column per lane
   * - ``rf_req_y``
     - 8 x 16
     - in
     - pixel row per lane
   * - ``rf_req_layer``
     - 8 x 11
     - in
     - array layer per lane
   * - ``rf_req_sample``
     - 8 x 3
     - in
     - sample index per lane
   * - ``rf_req_data``
     - 8 x 32
     - in
     - store: FP32 value of the beat's channel per lane; config: descriptor
       word per lane

The request group has 654 pins.

Register-file response (west edge, clk_core)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``rf_rsp_valid``
     - 1
     - out
     - response beat offered
   * - ``rf_rsp_ready``
     - 1
     - in
     - the register file takes the beat
   * - ``rf_rsp_op``
     - 2
     - out
     - operation of the request answered
   * - ``rf_rsp_tag``
     - 12
     - out
     - tag of the request answered
   * - ``rf_rsp_channel``
     - 2
     - out
     - load: channel in this beat; 0 otherwise
   * - ``rf_rsp_last``
     - 1
     - out
     - last response beat of the request
   * - ``rf_rsp_lane_mask``
     - 8
     - out
     - lane mask of the request answered, as sent (for a flush too)
   * - ``rf_rsp_data``
     - 8 x 32
     - out
     - load: FP32 value per lane; 0 otherwise

The response group has 283 pins.

L1 request and response (east edge, clk_core)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``l1_req_valid``
     - 1
     - out
     - L1 request offered
   * - ``l1_req_ready``
     - 1
     - in
     - the L1 takes the request
   * - ``l1_req_write``
     - 1
     - out
     - 1 store, 0 load
   * - ``l1_req_id``
     - 6
     - out
     - request id, returned with the response
   * - ``l1_req_lane_mask``
     - 8
     - out
     - texel slots that take part
   * - ``l1_req_addr``
     - 8 x 38
     - out
     - 32-bit word address per slot
   * - ``l1_req_data``
     - 8 x 32
     - out
     - store: packed texel per slot; 0 for loads
   * - ``l1_rsp_valid``
     - 1
     - in
     - L1 response offered
   * - ``l1_rsp_ready``
     - 1
     - out
     - the unit takes the response
   * - ``l1_rsp_id``
     - 6
     - in
     - id of the request answered
   * - ``l1_rsp_data``
     - 8 x 32
     - in
     - load: texel per slot; ignored for stores

The request group has 577 pins and the response group 264. The L1 side
always has eight texel slots, and slot i carries lane i.

L2 link (north edge, clk_fabric)
--------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``l2_req_valid``
     - 1
     - out
     - L2 request offered
   * - ``l2_req_ready``
     - 1
     - in
     - the L2 takes the request
   * - ``l2_req_write``
     - 1
     - out
     - 1 write-back of a mask line, 0 fill
   * - ``l2_req_id``
     - 2
     - out
     - transaction id, returned with the response; new transactions use
       0, 1, 2, 3, 0 in turn
   * - ``l2_req_addr``
     - 35
     - out
     - mask line address in 32-byte units
   * - ``l2_req_mask``
     - 8
     - out
     - write-back: bit p set writes pixel p of the line; 0 for fills
   * - ``l2_req_data``
     - 256
     - out
     - write-back: the line; undefined for fills
   * - ``l2_rsp_valid``
     - 1
     - in
     - L2 response offered
   * - ``l2_rsp_ready``
     - 1
     - out
     - the unit takes the response
   * - ``l2_rsp_write``
     - 1
     - in
     - kind of the request answered
   * - ``l2_rsp_id``
     - 2
     - in
     - id of the request answered
   * - ``l2_rsp_data``
     - 256
     - in
     - fill: the line; ignored for write-backs

The request group has 304 pins and the response group 261. The clock, reset
and test pins (38) are on the south edge.

Operations
----------

A request is one or more beats with the same ``rf_req_op``. Responses come
back in request order, one set per request whatever the unit does inside.

**Load.** One beat. Every active lane reads the texel of its sample. The unit
returns one response beat per channel of the surface's format, channel 0
first, with ``rf_rsp_last`` on the last. Each beat carries ``rf_rsp_op`` 0,
the request's tag and lane mask, and per lane the FP32 value of that channel.
A lane that is not in the mask or is dropped (see `Addressing`_) returns 0. A
lane whose sample has never been written returns the channel of the
descriptor's clear texel.

**Store.** One beat per channel of the format, channel 0 first, with
``rf_req_last`` on the last. Each beat converts its channel for every lane,
whatever the lane's mask bit, in the format of its own descriptor, and lays
it over the lane's 32-bit texel. Bits of channels that were never sent are 0,
a channel sent twice keeps its later value, and a beat of a channel that the
format does not have changes nothing. The descriptor, tag, lanes, lane mask,
coordinates, layer and samples are taken from the last beat. Software must
not send a beat of another operation between the beats of a store, because
the unit would merge across it. The unit writes whole texels only. It returns one response beat
(op 1, channel 0, last 1, data 0) once the L1 has acknowledged every write of
the request, or at once when no lane remains after the drops.

**Config.** One beat. Each active lane writes its ``rf_req_data`` to word
``rf_req_channel * 8 + lane`` of descriptor ``rf_req_desc``. The beat waits
until every earlier request has had its L1 responses and has been read out of
the reorder buffer (its response beats may still wait for ``rf_rsp_ready``),
then the words are written and every later beat uses them. It returns one
response beat (op 2, last 1, data 0).

**Flush.** One beat. Every dirty mask line in the cache is written back to the
L2 and every line is invalidated. The response beat (op 3, last 1, data 0)
follows once the L2 has acknowledged every write-back of the flush.

A single-channel 32-lane instruction is four request beats of eight lanes.

Descriptor table
----------------

The unit holds eight descriptors. Each resets to all zero, so every lane of
a beat that uses a descriptor that was never written is dropped. Unlisted
words and bits are ignored on write.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - [2:0]
     - format, see `Formats`_
   * - 0
     - [5:4]
     - ``samples_log2``: 1, 2, 4 or 8 samples
   * - 0
     - [9:8]
     - ``fragments_log2``: 1, 2, 4 or 8 fragments
   * - 1
     - [15:0], [31:16]
     - width, height in pixels
   * - 2
     - [10:0]
     - layers
   * - 3
     - [13:0]
     - ``groups_per_row``: tile groups (8 x 4 pixels) per row
   * - 4
     - [27:0]
     - ``groups_per_layer``: tile groups per layer
   * - 5, 6
     - [31:0], [2:0]
     - ``mask_base`` [31:0] and [34:32], in 32-byte lines, low two bits 0
   * - 7, 8
     - [31:0], [2:0]
     - ``data_base`` [31:0] and [34:32], in 32-byte units, low two bits 0
   * - 9, 10
     - [31:0], [2:0]
     - ``plane_pitch`` [31:0] and [34:32], in 32-byte units
   * - 11
     - [31:0]
     - clear texel, packed in the surface's format

Software must keep the two base addresses group aligned (128 bytes).

Formats
-------

.. list-table::
   :header-rows: 1

   * - code
     - format
     - channels
     - fields in the packed texel
   * - 0
     - RGBA8 UNORM
     - 4
     - channel c in [8c+7:8c]
   * - 1
     - RGBA8 SNORM
     - 4
     - channel c in [8c+7:8c]
   * - 2
     - RGB10A2 UNORM
     - 4
     - R [9:0], G [19:10], B [29:20], A [31:30]
   * - 3
     - RG16F
     - 2
     - R [15:0], G [31:16]
   * - 4
     - R11G11B10F
     - 3
     - R [10:0], G [21:11], B [31:22]
   * - 5
     - R32 float
     - 1
     - R [31:0]

Codes 6 and 7 behave as 5. Each lane converts one channel per beat:

.. list-table::
   :header-rows: 1

   * - field
     - pack (FP32 to field)
     - unpack (field to FP32)
   * - UNORM, n bits
     - NaN gives 0; clamp to [0, 1]; x * (2^n - 1) rounded half to even
     - v / (2^n - 1) rounded to nearest
   * - SNORM, 8 bits
     - NaN gives 0; clamp to [-1, 1]; x * 127 rounded half to even
     - -128 and -127 give -1.0, otherwise v / 127 rounded to nearest
   * - FP16
     - FP32 subnormals give signed zero; round to nearest even; overflow
       gives signed infinity; NaN gives 0x7E00 with the sign kept; FP16
       subnormal results are produced
     - exact
   * - FP11, FP10
     - no sign, exponent bias 15 with 5 bits, 6 or 5 mantissa bits; every
       negative value that is not a NaN, -0 and -infinity included, gives
       0; every NaN, negative ones included, gives all exponent bits and the
       mantissa MSB; FP32 subnormals give 0; round to nearest even;
       overflow gives infinity; FP11 and FP10 subnormal results are
       produced
     - exact
   * - R32
     - bit copy
     - bit copy

Note that v / (2^n - 1) in binary repeats the n bits of v, so the unpack
rounding never meets a tie. An FP16, FP11 or FP10 NaN unpacks with its
mantissa at the top of the FP32 fraction, so 0x7E00 gives 0x7FC00000.

Addressing
----------

Products and sums are exact, and the tile index, the mask line and the
bracketed sum of the texel word are taken modulo 2^35. A lane is dropped when
its mask bit is 0, ``x >= width``, ``y >= height``, ``layer >= layers`` or
``sample >= 1 << samples_log2``.
Dropped store lanes write nothing and dropped load lanes return 0.

A tile is 4 x 2 pixels of one layer, and tiles are stored in groups of 2 x 2
tiles::

    tile_index    = ((layer * groups_per_layer + (y >> 2) * groups_per_row + (x >> 3)) << 2)
                    + ((y >> 1) & 1) * 2 + ((x >> 2) & 1)
    pixel_in_tile = (y & 1) * 4 + (x & 3)
    mask line     = mask_base + tile_index
    texel word    = (data_base + tile_index + fragment * plane_pitch) * 8 + pixel_in_tile

The texel word address is 38 bits wide. For example, on a surface with
``groups_per_row`` 10, the pixel (13, 6) of layer 0 lies in group
``1 * 10 + 1 = 11``, tile ``11 * 4 + 1 * 2 + 1 = 47`` and pixel
``(6 & 1) * 4 + (13 & 3) = 1`` of that tile.

The mask line holds 4-bit codes: the code of sample s of pixel p is at bits
``[p * 32 + s * 4 +: 4]``. Codes 0 to 7 name the fragment slot that holds
the sample's texel. Codes 8 to 15 mean the sample has never been written and
reads as the clear texel. The unit never writes codes 8 to 15, and a code
only ever moves from 8 or above to below 8. Fragment slot f of a tile
lives in fragment plane f, which is tiled like the mask.

A beat whose lanes fall in more than one tile (different ``x >> 2``,
``y >> 1`` or layer among lanes that are not dropped) is split into one
tile-beat per tile, in the order of each tile's lowest lane. A beat whose
lanes are all dropped is one tile-beat without lanes.

Mask rewrite on stores
----------------------

Each tile-beat of a store rewrites the mask of every pixel it writes. Let W
be the samples of a pixel written by valid lanes of the tile-beat, S the
sample count, F the fragment count and c[s] the old code of sample s:

1. A written sample s with c[s] below 8 keeps c[s] when no unwritten sample
   (below S and not in W) has the same code and s is the lowest sample of W
   with that code.
2. The occupied slots are the codes below 8 of the unwritten samples and the
   codes kept in step 1. The free slots are those of 0 to F - 1 that are not
   occupied.
3. The other written samples, in ascending order, take the free slots in
   ascending order.
4. When no free slot is left, a written sample with c[s] below 8 keeps c[s],
   so every sample sharing that fragment takes the new value. A written
   sample with c[s] of 8 or above takes slot F - 1.

Samples at or above S take no part in any step. Their codes occupy no slot
and block no keep, whatever they hold, and they are never changed. A surface
with 2 samples may therefore come from software with code 0 in samples 2 to
7, and its samples 0 and 1 still get slots 0 and 1. A code from F to 7, which only a
corrupt mask line can hold, is an ordinary fragment: a written sample may keep
it, a load reads it, and it is never a free slot. The same rules apply when
software sets more fragments than samples. Each store lane writes its texel at
the new fragment of its sample. Store lanes of one tile-beat that end on the
same pixel and fragment write one word: only the highest of those lanes is
sent to the L1, the others are dropped.

A load lane reads fragment c[s] when c[s] is below 8. Otherwise it makes no
L1 access and returns the clear texel.

Example, 4 samples and 2 fragments, pixel codes (0, 0, 1, 1). A store of
sample 1 alone: sample 1 shares fragment 0 with the unwritten sample 0, so it
cannot keep it. Slots 0 and 1 are both occupied, so no slot is free and
sample 1 keeps 0 under step 4. Its value now also shows in sample 0. A store
of samples 2 and 3 together: sample 2 keeps fragment 1 (no unwritten sample
uses it and it is the lowest written one), sample 3 finds no free slot and
keeps 1 as well. Both lanes end on fragment 1, so only the texel of the
higher-numbered lane is written.

Transactions on the L1 and the L2
---------------------------------

Every tile-beat with at least one lane left after the drops makes one L1
request. ``l1_req_id`` is the tile-beat's reorder-buffer entry (0 to 63).
Every tile-beat takes an entry in order, config and flush beats and
tile-beats without an L1 request included, so consecutive L1 requests may
skip ids.
Slots without a lane have their mask bit at 0 and their address and data
at 0. The L1 answers every request exactly once with its id, in any order,
and keeps the order of requests to one address. Store responses are
acknowledgements.

The L2 link carries fills (``l2_req_write`` 0) of whole mask lines and
write-backs (1) of the pixels that this unit changed. The cache keeps a dirty
bit for each of the eight pixels of a line. A store tile-beat sets the bit of
every pixel in which its rewrite changed at least one code, and a fill clears
all eight. A write-back sends the whole cached line on ``l2_req_data`` with the
eight bits on ``l2_req_mask``, and the L2 must write bits ``[p * 32 +: 32]``
only where bit p is set, leaving the other pixels of its copy as they are. A
line with no bit set is clean and is never written back. There are at most four transactions outstanding and at most one
fill. Every request gets exactly one response with its id and write flag. The
L2 may answer requests to different lines in any order. For requests to one
line it must perform them and return their responses in request order, so a
fill returns the data of the last write-back of that line before it. The unit
never writes back a line while a fill of that line is outstanding. A response
whose id and write flag match no waiting transaction is ignored, and the
transaction it was meant for then waits for ever, so the L2 must never send
one.

**Several cores on one surface.** Each shader core has its own unit and
cache, so two units can hold the same mask line. The pixel mask lets them
write different pixels of one tile: unit A's write-back of pixel 0 and unit
B's write-back of pixel 1 both survive, in either order. Two rules remain for
software. Between two flushes, at most one core may write a given pixel, since
the later write-back of that pixel wins whole. A core sees pixels that another
core has written only through a fill that follows the writer's flush, so a
reader that may still hold the line must flush first, which also invalidates
its cache.

Order and collisions
--------------------

Every request beat is processed in request order. The mask that a tile-beat
sees is the mask left by every earlier store tile-beat, earlier tile-beats
of the same request beat included. The cases below follow from that, each
with its outcome.

Back-to-back stores to one pixel
  The second store sees the first store's rewritten mask, with no bubble.
  If it writes a sample that the first store moved to its own fragment, it
  writes that fragment again. The L1 sees both writes in request order and
  keeps the second.

Two store lanes of one beat on one sample
  Both lanes resolve to the same fragment, so only the highest lane's texel
  is written.

Two store lanes of one beat on one fragment
  This happens when the fragments run out (step 4 of the rewrite). Only the
  highest lane's texel is written, and every sample on that fragment reads
  it.

Two load lanes of one beat on one sample
  Both lanes are sent and both return the texel.

Fragment exhaustion
  With fewer fragments than samples, a written sample that cannot get a
  free slot shares its old fragment with the samples already on it, and a
  never-written sample joins slot F - 1. No store lane is dropped for lack of
  a slot.

Cleared samples
  A load of a never-written sample returns the clear texel without an L1
  access. Its first store gives it a slot (or the shared slot F - 1), and
  the unit never makes a sample cleared again.

Loads after stores
  A load sees the mask of every earlier store. Its L1 request follows the
  store's, and the L1 keeps same-address order, so the load returns the
  stored texel even before the store's response has been returned.

Config in mid-traffic
  A config beat waits until every earlier request has had its L1 responses
  and has been read out of the reorder buffer (its response beats may still
  wait for ``rf_rsp_ready``), then its words are written. Later beats wait
  behind it and then use the new words.
  Writing a descriptor that earlier requests still use therefore never
  changes their results.

Flush in mid-traffic
  Earlier stores complete their mask rewrites before the flush writes lines
  back. Later beats wait until the flush is done and then miss in the empty
  cache, so they read the masks back from the L2. The flush's response comes
  after the responses of every earlier request, so every earlier store has
  also been acknowledged by the L1.

Misses and fills against rewrites
  A miss stops issue and the missed beat and the beats behind it are
  replayed once the line is in the cache. Older beats complete their
  rewrites first, a dirty victim is written back before the fill of the new
  line is requested, and the fill returns the last written-back data of its
  line. A rewrite is never lost, and the replay is invisible at the ports
  apart from the delay.

L1 ordering
  L1 requests leave in tile-beat order. Responses may return in any order,
  and the register-file responses still come back in request order.

L2 ordering
  Requests leave in the order in which the cache makes them. Same-line order
  is required of the L2 as stated above, and requests to different lines may
  be answered in any order.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own clock domain. Every ``ready`` and ``valid`` output is
forced low by its own domain's reset from the moment the reset pin falls, so
no port completes a transfer at the edge where its reset asserts or while the
logic behind it is in reset. The unit drops a ``valid`` in that case even if
the beat was not taken, and the receiver must discard it.

.. list-table::
   :header-rows: 1

   * - port
     - low while
   * - ``rf_req_ready``, ``rf_rsp_valid``, ``l1_req_valid``, ``l1_rsp_ready``
     - ``rst_core_n`` is asserted and until its synchronized release
   * - ``l2_req_valid``, ``l2_rsp_ready``
     - ``rst_fabric_n`` is asserted and until its synchronized release

**rst_core_n alone** empties the unit. The mask cache is invalidated, so
dirty lines are lost and software must flush before a core reset if it needs
them. Every queue is cleared and every request in flight is dropped without a
response. The descriptor table returns to all zero. The fabric side is not
reset: it keeps counting the L2 transactions that are still outstanding and
drops their responses, with ``l2_rsp_ready`` working as usual. A request
already offered on ``l2_req`` stays until the L2 takes it and is counted as
well, and a write-back that reaches the L2 this way still changes its line.
The fabric side learns of the core reset through a synchronizer, so at the
first three rising edges of ``clk_fabric`` after ``rst_core_n`` falls it may
still take up to two requests from the crossing FIFO, one every two cycles,
and send them. Such a request is counted and handled like the one in the port register. Later requests in the FIFO never
reach the L2. The first L2 request after the release waits until that count
is zero, so no response from before the reset can reach the cache, and L2 ids
start again from 0. A fabric reset
in that time clears the count and ends the dropping.

A core reset is not a flush. Write-backs that the unit sent before it still
reach the L2 and are performed, as late as the L2 takes them. Until the L2
has answered every transaction of the unit from before the reset, another
core must not write the pixels that the unit wrote since its last flush,
because the old write-back would replace them. Software that needs the
unit's pixels, or lets another core write them soon after, flushes the unit
before the core reset.

**rst_fabric_n alone** empties the fabric side and both crossing FIFOs, and
the L2 is reset with it. The core side keeps every L2 transaction that has
no response. It sends nothing while the link is in reset, and after the
release it resends each of them with its original id, address, pixel mask
and data, in
their original order, before any new one. Hits go on during a fabric reset,
and a miss or a flush waits until its transactions are answered. The L2 keeps
its data over the reset. The L2 may see a transaction twice: a resent fill is
answered as any fill, and a resent write-back may be performed twice, which is
harmless because every later transaction of that line is resent after it. A
transaction that the L2 has already answered is resent only when its response
was taken at one of the last two rising edges of ``clk_fabric`` before
``rst_fabric_n`` falls, and then only in silicon, where the crossing's delay
and a synchronizer can each add a cycle. In RTL simulation every response
taken before the fall reaches the core side.

**The crossing FIFOs at a reset.** Both sides of the L2 link first stop
pushing and popping, then clear their FIFO pointers and words, and run again
once both have cleared and both resets are released. Each side learns of the
other's reset and phase through two-flop synchronizers, so no FIFO pointer is
ever cleared while the other side of that FIFO still uses it. The handshake
delays the first L2 request after a release. After a core reset the
descriptors are zero, so the earliest request is a fill for a load that
follows the two config beats of its descriptor, the first of them taken in
the first cycle of ``rf_req_ready``. On an idle link that fill is offered
26.7 to 27.7 ns after the first rising edge of ``clk_core`` that follows the
rise of ``rst_core_n``. After a fabric reset the first request is the resend
of a waiting transaction, offered 17 to 21 ns after the first rising edge of
``clk_fabric`` that follows the rise of ``rst_fabric_n``, with the L2 ready
from the first cycle, for any set of one to four waiting transactions. The
core side's sender passes each answered entry in a core cycle of its own, so
a lone waiting transaction that is the newest of the four ids leaves latest.
Both ranges are from RTL simulation over the phases of the other clock, and
each synchronizer can add a cycle in silicon. Each reset pin must stay
asserted for at least 8 cycles of ``clk_core``, the slower clock (9.4 ns), so
that the other domain sees it.

**First cycle after a reset.** ``rf_req_ready`` and ``l1_rsp_ready`` rise on
the third rising edge of ``clk_core`` after ``rst_core_n`` rises (a
synchronizer can add one edge in silicon): two edges for the synchronizer
and one for the ready register. ``l2_rsp_ready`` rises the same way on the
third rising edge of ``clk_fabric`` after ``rst_fabric_n`` rises, also after
a fabric reset alone. A beat offered in the first cycle in which ready is high
is accepted and processed like any other.

**L1 integration rule.** The L1 must be in the core clock and reset domain,
and it must drop every outstanding request of this unit when ``rst_core_n``
asserts. No L1 response for a request from before a core reset may arrive
after it. The unit reuses ids from 0 after the release, so such a response
would be taken as the answer to a new request.

Performance
-----------

All figures are for ``LANES`` = 8 and count ``clk_core`` cycles from the
rising edge at which ``rf_req`` transfers a beat.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - conditions
   * - hit latency
     - ``l1_req_valid`` carries the beat 8 cycles after it transferred
     - one-tile beat that hits in the mask cache, finds Q0 and F1 free of
       older work and meets no backpressure (``l1_req_ready`` high, credits
       free)
   * - split beat
     - tile n reaches ``l1_req_valid`` one cycle after tile n - 1
     - the first tile as for a hit; beats behind a split beat wait as under
       backpressure
   * - instruction rate
     - one single-channel 32-lane instruction every 4 cycles
     - loads and stores, one tile per beat, metadata hits, no backpressure,
       including back-to-back stores to one pixel or one tile; stores that
       rewrite a different line of one bank in every beat are the exception
       (last row)
   * - rewriting stores to tiles of both banks
     - one beat a cycle
     - tiles of a rectangular 32-lane footprint (2 x 2, 1 x 4 or 4 x 1
       tiles), whose mask lines alternate banks
   * - rewriting stores within one bank
     - one beat every two cycles at worst
     - every beat rewrites a different mask line of the same bank
   * - L1 response to register-file response
     - ``rf_rsp_valid`` at the earliest 5 cycles after the L1 response
       transfers
     - the response completes the oldest beat waiting for one, and
       ``rf_rsp_ready`` is high

A figure of n cycles means that the output is first high with the beat at
the nth rising edge of ``clk_core`` after the edge at which the input
transferred.

The bank of a mask line is ``line[1] ^ line[0]``. A beat behind a miss, a
config or a flush waits as under backpressure. At one tile-beat a cycle the
64 reorder-buffer entries and 8 L1 request-queue entries must cover the L1's
round trip, so a slower L1 lowers the rate.
