MSLSU integration notes
=======================

``mslsu`` is delivered as one hard block: a die of 182.682 x 271.890 um with
its 14 SRAM macros inside, two clocks (``clk_core`` and ``clk_fabric``) and
one supply pair (``VDD``, ``VSS``). What is seen at its ports is specified in
the MSLSU interface document, and the floorplan, clocking and budgets in the
MSLSU design specification. This note lists the views that go to the chip
and the rules that the chip must keep.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the routed
database and then checks them against each other with
``scripts/check_handoff.py``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mslsu.gds``
     - routed layout; the SRAM macros are references to the kit's cells,
       which the chip's GDS merge fills in
   * - ``mslsu.lef``
     - abstract with every pin, the supply pins and obstructions over the
       used routing layers
   * - ``mslsu_SS.lib``, ``mslsu_TT.lib``, ``mslsu_FF.lib``
     - extracted timing models, one for each corner
   * - ``mslsu.v``
     - routed netlist, for flat timing and gate-level simulation
   * - ``mslsu.spef``
     - parasitics of the routed layout (the kit has one RC corner)
   * - ``func.sdc``, ``scan_shift.sdc``
     - constraints of the two modes, as the block was closed with them
   * - ``scan_chains.txt``
     - order of the 16 scan chains after the clock tree
   * - ``memory_map.csv``
     - the architectural arrays and the macros that hold them

Each timing model is written in a session with only its own corner loaded,
because a model written with several corners loaded takes the slow corner's
clock-to-output for the fast one, which would hide hold misses at the chip.
The check therefore requires the mean clock-to-output of the three models to fall in
the order FF < TT < SS, besides the same pins in the netlist, the abstract
and every model, and both clocks marked as clocks.

The models are written from the functional constraints without their
``set_driving_cell`` line, because a model counts the port's driving cell
into every arc and the chip drives the pins with its own cells. They keep the
block's 5% on-chip variation and the 10% derate of the typical-only SRAM
views. The model writer applies the derates to the port checks only, so
the hand-off script multiplies the clock-to-output, clock tree and reset
arcs by the block's early and late factors afterwards. The chip should
therefore give the model cells a derate of 1, or the 5% counts twice.
``scripts/check_abstract.py`` compares every model with the block's own
timing at its corner, port by port. The extraction leaves out exceptions
with ``-through`` or ``-to``, which makes a model tighter, not looser. The
constraints source the sign-off command's SDC helper for
``at_mean_arrival``, which places each port budget at the mean clock arrival
of that clock's port registers. A chip flow without the helper replaces
those lines by its own clock reference.

Clocks
------

Both clocks enter on the south edge and are balanced inside the block. The
port budgets (765 ps on the register-file ports, 530 ps on the L1 ports and
400 ps on the L2 link) are counted from the mean arrival of the port
registers, so the chip sees the insertion delay below on top of its own
clock latency at the pins. The table gives the flow's tree report of run
release-4, on estimated wires. Extracted, the sign-off of that run puts the
mean arrival of the port registers at 321.9 ps (``clk_core``) and 258.2 ps
(``clk_fabric``) at the slow corner and at 195.3 and 163.8 ps at the fast
one, with every port register within 17.7 and 10.3 ps of its mean.

.. list-table::
   :header-rows: 1

   * - clock
     - port registers
     - SS arrival, min / mean / max (ps)
     - FF arrival, min / mean / max (ps)
   * - ``clk_core``
     - 1,779
     - 341.8 / 356.5 / 375.7
     - 180.0 / 188.0 / 204.2
   * - ``clk_fabric``
     - 567
     - 279.6 / 286.8 / 293.5
     - 151.6 / 157.0 / 162.3

The two clocks are asynchronous to each other. Every crossing is inside the
block, so the chip needs no constraint between them for this block's sake.

Hold at the chip
----------------

At the fast corner the sign-off of run release-4 reads the block's worst hold
slack as +6.1 ps, on a path from an input port (``scan_in[0]``) to its
register, with the minimum input delay of 0 at the port registers' mean clock
arrival. The worst path between the block's own registers has +8.0 ps.
Flat timing at a parent has read hold inside a block 4 to 6 ps worse than the
block alone, which these figures cover. The chip should still time the block
flat at least once, with ``mslsu.v`` and ``mslsu.spef`` read under the
block's instance path, rather than rely on the models alone, and must keep
the minimum input delay of 0 at every input.

Power
-----

``VDD`` and ``VSS`` are the M9 straps of the block. Signals use M1 to M7
only, so the chip can route M8 and M9 over the block outside the straps. The
3% static drop of the specification is the block's own share, measured from
its M9 pins, and the chip grid's drop down to those pins comes on top of it.

Rules for the chip
------------------

.. list-table::
   :header-rows: 1

   * - rule
     - reason
   * - The L1 is in the core clock and reset domain and drops this unit's
       outstanding requests when ``rst_core_n`` asserts.
     - The unit reuses L1 ids from 0 after a core reset.
   * - Each reset pin stays asserted for at least 8 ``clk_core`` cycles
       (9.4 ns).
     - The other clock domain must see it through a synchronizer.
   * - Between two flushes, at most one core writes a given pixel, and a
       core that reads pixels written by another flushes first.
     - Each core's unit caches mask lines on its own.
   * - ``test_mode`` and ``scan_en`` are held low in functional operation.
     - They force the resets released and the clock gates open.
   * - In scan shift both clocks run at 10 ns with ``test_mode`` and
       ``scan_en`` high. Chains 0 to 13 shift on ``clk_core`` (pins on the
       south edge) and 14 and 15 on ``clk_fabric`` (north edge).
     - Each chain stays in one clock domain. The scan flops have only an
       inverting output, so a bit is inverted at every flop it passes;
       ``scan_chains.txt`` gives the order.
