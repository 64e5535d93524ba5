MSLSU integration notes
=======================

``mslsu`` is delivered as one hard block: a die of 182.682 x 271.890 um with
its 14 SRAM macros inside, two asynchronous clocks (``clk_core`` and
``clk_fabric``) and one supply pair (``VDD``, ``VSS``). What is seen at its
ports is specified in the MSLSU interface document, and the floorplan,
clocking and budgets in the MSLSU design specification. These notes give the
views that go to the chip and what the chip must provide and keep. Figures
come from run release-1.2 (commit ad910b5) unless another run is named.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the routed
database, compares the timing models with the block's own timing, and checks
the views against each other (``scripts/check_abstract.py`` and
``scripts/check_handoff.py``).

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``mslsu.gds``
     - routed layout; the SRAM macros are references to the kit's cells,
       which the chip's GDS merge fills in
     - the flow's GDS merge of the routed database
   * - ``mslsu.lef``
     - abstract with every signal pin, the M9 supply straps as pins and
       obstructions over M1 to M9
     - abstract writer of the router, from the routed database
   * - ``mslsu_SS.lib``, ``mslsu_TT.lib``, ``mslsu_FF.lib``
     - timing models of mode ``func``, one for each corner
     - timing model writer of the router's timing engine, from the routed
       netlist and its extracted parasitics, one session a corner
   * - ``mslsu.v``
     - routed netlist, for flat timing and gate-level simulation
     - the router
   * - ``mslsu.spef``
     - parasitics of the routed layout (the kit has one RC corner)
     - the flow's extraction
   * - ``func.sdc``, ``scan_shift.sdc``
     - constraints of the two modes, as the block was closed with them
     - ``constraints/``
   * - ``scan_chains.txt``
     - the 16 scan chains: clock, scan-in and scan-out pin, length and the
       flops in shift order
     - the scan stitching step, after the clock tree
   * - ``memory_map.csv``
     - the architectural arrays and the macros that hold them
     - ``flow/memory_map.csv``, checked against both netlists

What the views leave out:

- The SRAMs have typical-corner views only, with a 10% derate of their
  delays and of their setup and hold checks in every corner. Every path into or out of a macro, the block's power and its IR
  drop are therefore estimates.
- The models cover mode ``func``. Scan shift is timed from ``mslsu.v``,
  ``mslsu.spef`` and ``scan_shift.sdc``.
- A gate-level simulation of ``mslsu.v`` must give the phase registers of
  the L2 link's reset handshake and their synchronizers
  (``u_l2_link.u_core_handshake.phase``, ``u_l2_link.u_fabric_handshake.phase``
  and the ``u_phase_sync`` flops of both) a start value, any phase, because
  they have no reset. Started unknown, the phase goes round through the two
  synchronizers and every control output stays unknown after both resets are
  released. The RTL takes an unknown phase as stopped, and in silicon any
  start value passes through clearing before the link runs.
- The models are written from the functional constraints without their
  ``set_driving_cell`` line, because a model counts the port's driving cell
  into every arc and the chip drives the pins with its own cells. They keep
  the 5% on-chip variation and the 10% derate of the typical-only SRAM
  views. The model writer applies the derates to the port checks only, so
  the hand-off script multiplies the clock-to-output, clock tree and reset
  arcs by the block's early and late factors afterwards. The chip must
  therefore give the model cells a derate of 1, or the 5% counts twice.
  Exceptions with ``-through`` or ``-to`` are left out of a model, which
  makes it tighter, not looser.
- The constraints source the sign-off command's SDC helper for
  ``at_mean_arrival``, which places each port budget at the mean clock
  arrival of that clock's port registers. A chip flow without the helper
  replaces those lines by its own clock reference.

Each timing model is written in a session with only its own corner loaded.
With several corners loaded, the fast model took the slow corner's
clock-to-output, which would hide hold misses at the chip. The hand-off check
requires the mean clock-to-output of the three models in the order
FF < TT < SS, the same pins in the netlist, the abstract and every model, and
both clocks marked as clocks.

The models are compared with the block's own timing of the routed, extracted
netlist at the same corner and mode, for the worst input and output of each
interface and of the scan ports. A difference over 1% or 0.5 ps fails
``make handoff``.

.. list-table:: Largest difference of the models from the block, model less block, over the worst input and output of each interface (ps)
   :header-rows: 1

   * - corner
     - setup
     - hold
     - clock to output, latest
     - clock to output, earliest
   * - SS
     - 0.00
     - 0.00
     - -0.23 (``scan_out[0]``, 470.8)
     - -0.36 (``l1_req_data[187]``, 369.5)
   * - TT
     - 0.00
     - 0.00
     - +0.38 (``l1_req_valid``, 495.6)
     - -0.29 (``scan_out[15]``, 252.4)
   * - FF
     - 0.00
     - 0.00
     - +0.06 (``rf_req_ready``, 330.0)
     - -0.20 (``l2_req_data[217]``, 204.9)

Over every port and both edges the largest difference is 0.74 ps (SS, the
earliest clock to output of ``l1_req_addr[266]``, run release-1.4). The block's
figure is the earliest or latest arrival over every path to the output, since
the model carries no reconvergence credit. Before
the hand-off script scaled the delay arcs, the models' clock-to-output was 13
to 29 ps short of the block's latest and 10 to 20 ps over its earliest (run
record "Abstract 1").

Clocks
------

The chip provides ``clk_core`` at 850 MHz (1176 ps) and ``clk_fabric`` at
1.0 GHz (1000 ps), asynchronous to each other, and both at 100 MHz in scan
shift. The block was closed with 35 ps (``clk_core``) and 30 ps
(``clk_fabric``) of setup uncertainty and 8 ps of hold uncertainty, so the
chip's jitter and its skew to the block's clock pins must stay within these.
Both clock pins are on the south edge (``clk_core`` at x = 111.2 um,
``clk_fabric`` at x = 71.6 um), and each clock is balanced inside the block.

The port budgets (765 ps on the register-file ports, 530 ps on the L1 ports
and 400 ps on the L2 link) count from the mean arrival of the block's port
registers, so the chip's registers that talk to the block see this insertion
delay on top of the chip's own latency to the block's pins. Every crossing
between the two clocks is inside the block, so the chip needs no constraint
between them for this block's sake.

.. list-table:: Clock arrival at the port registers, extracted (sign-off clocks check, run release-1.4)
   :header-rows: 1

   * - clock
     - port registers
     - SS mean / spread (ps)
     - TT mean / spread (ps)
     - FF mean / spread (ps)
   * - ``clk_core``
     - 1,800
     - 317.7 / 11.5
     - 235.7 / 11.3
     - 189.3 / 11.0
   * - ``clk_fabric``
     - 567
     - 275.0 / 4.7
     - 209.7 / 4.8
     - 172.0 / 4.8

The spread is the largest distance of a port register from the mean, against
5% of the period allowed (58.8 and 50.0 ps).

Hold at the chip
----------------

At the fast corner the block's worst hold slack at a port is +11.8 ps, from
``scan_in[15]`` into the fabric side of the L2 link, then +12.3 ps from
``l2_rsp_id[0]`` and ``l2_rsp_data[3]``, with the minimum input delay of 0 at
the port registers' mean clock arrival. Inside the block the worst is
+9.7 ps, into the L1 request port's register, and the worst SRAM input is
+11.9 ps with the 55 ps check (run release-1.4). Flat timing at a parent has
read hold inside a block 4 to 6 ps worse than the block alone, which these
figures leave room for. Hold is repaired with the kit's HB delay cells as well
as buffers, so 8,832 hold-repair cells sit on the block's short paths. The
chip should time the block flat at least once, with ``mslsu.v`` and
``mslsu.spef`` read under the block's instance path, rather than rely on the
models alone, and must keep the minimum input delay of 0 at every input.

Power
-----

``VDD`` and ``VSS`` are the block's M9 straps, 1.0 um wide, and every strap
is a pin. West of x = 123.86 um (the east edge of the mask-data banks) the
pattern is that of release 1.1: ``VDD`` straps every 10.8 um from x = 7.68 um
to 115.68 um and ``VSS`` straps 5.4 um east of each from 13.08 um to 121.08 um.
Five more straps sit just inside the row ends that the tag and bank macros cut
off: ``VSS`` at 5.43, 31.52 and 102.60 um and ``VDD`` at 64.83 and 90.89 um.
East of x = 123.86 um the pitch is halved: ``VDD`` every 5.4 um from 127.816 um
to 176.416 um and ``VSS`` every 5.4 um from 130.516 um to 179.116 um, so that
the two nets alternate every 2.7 um there. The x figures are strap middles.
``VDD`` straps run over y = 2.151 to 269.770 um and ``VSS`` straps over
y = 2.120 to 269.739 um, so ``VDD`` has 23 pins and ``VSS`` 24. Below them the grid has
0.1 um M8 straps of each net every 10.8 um, 0.3 um M8 straps over the register
files' power pins, the cells' M1 and M2 rails, and via stacks down to the rails
and to the macros' M4 power pins. Signals use M1 to M7 only, so the chip can
route M8 and M9 over the block between the straps.

The block's own static IR drop, with each rail fed ideally at its M9 pins, is
computed from the typical corner's power (0.7 V) on the testbench's workload
and the estimated macro power of the specification. It is 8.65 mV on ``VDD``
and 8.13 mV on ``VSS`` (run release-1.4), against 14.4 and 8.1 mV in release
1.3. The specification's 3% is the limit of the whole rail at its slow
corner's 0.63 V, 18.9 mV, and the drop of the chip's grid down to the block's
pins adds to the block's own. Against 0.63 V the block's drop is 1.37% on
``VDD`` and 1.29% on ``VSS``, so the chip's bumps, package and grid down to
these pins have 10.2 mV of ``VDD`` and 10.8 mV of ``VSS`` at this block. The
block aims at 10.5 mV (1.5% of 0.7 V) on each rail and meets it. The worst
drops of both rails are at the register files of the store queue (``VDD``) and
the reorder buffer (``VSS``), two thirds of it in the single V5 cut of each
pin's stack (``doc/ir_map.png``). The worst logic cell is a clock buffer at the east end
of a row beside the reorder-buffer column, near (156.4, 106.7) um, at 6.85 mV
on ``VDD``.

The current is far from even over the pins. Each rail carries 139.0 mA in
all; the straps over the register-file columns take the most:

.. list-table:: Current into the M9 pins, largest first (run release-1.4, ``scripts/ir_pin_currents.py``)
   :header-rows: 1

   * - ``VDD`` pin (x, um)
     - mA
     - ``VSS`` pin (x, um)
     - mA
   * - 149.42
     - 26.6
     - 141.32
     - 27.4
   * - 138.62
     - 24.9
     - 152.12
     - 26.4
   * - 115.68
     - 16.0
     - 77.88
     - 16.2
   * - 18.48
     - 11.8
     - 146.72
     - 9.9
   * - 144.02
     - 11.5
     - 135.92
     - 9.1
   * - 154.82
     - 9.6
     - 110.28
     - 8.2
   * - 83.28
     - 8.9
     - 121.08
     - 8.0
   * - 72.48
     - 7.5
     - 13.08
     - 6.2
   * - 94.08
     - 2.1
     - 23.88
     - 6.1
   * - the other 14
     - 2.0 or less each
     - the other 15
     - 2.4 or less each

A chip strap that lands on the two ``VDD`` and two ``VSS`` pins over the
register-file columns (x = 138 to 153 um) carries 37 to 39% of each rail's
current, so the chip's own drop is worst there.

.. list-table:: Power at the typical corner on the testbench's workload (sign-off power check, estimates)
   :header-rows: 1

   * - part
     - release 1.0 (mW)
     - release 1.1 (mW)
     - release 1.2 (mW)
     - release 1.3 (mW)
     - release 1.4 (mW)
   * - SRAM macros
     - 79.5
     - 79.5
     - 79.5
     - 79.5
     - 79.5
   * - clock tree and clock gates
     - 5.4
     - 5.4
     - 5.6
     - 5.6
     - 5.4
   * - registers
     - 10.0
     - 10.0
     - 10.0
     - 10.0
     - 10.0
   * - other logic, with the hold-repair cells
     - 2.6 (0.35)
     - 2.4 (0.19)
     - 2.4 (0.22)
     - 2.5 (0.17)
     - 2.4 (0.15)
   * - block
     - 97.4
     - 97.3
     - 97.5
     - 97.6
     - 97.3

The logic's share without the macros is 18.0 mW in release 1.0, 17.8 mW in
release 1.1, 18.1 mW in releases 1.2 and 1.3 and 17.8 mW in release 1.4 (run
release-1.4). The macro figure is the macros' Liberty power (52.5 mW) and the
27 mW that the specification gives them for IR analysis. The hold-repair
cells' share, in parentheses, is taken from the power check's table of
instances. Release 1.4 has 8,832 hold-repair cells and 11.7% SLVT cells,
which take 0.83 mW.

Reset and link rules
--------------------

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
     - Each core's unit caches mask lines on its own, and a write-back
       replaces the pixels of its mask whole.
   * - Software flushes a unit before ``rst_core_n`` when its pixels are
       needed, and another core writes none of the unit's pixels until the
       L2 has answered every transaction of the unit from before the reset.
     - A core reset is not a flush. It loses the dirty lines, but
       write-backs that the unit already sent still reach the L2.
   * - The L2 is reset with ``rst_fabric_n`` and keeps its data over the
       reset. It may see a resent fill or write-back twice.
     - After a fabric reset the unit resends, in order, every transaction
       that had no response.
   * - ``test_mode`` and ``scan_en`` are held low in functional operation.
     - They force the resets released and the clock gates open.

After ``rst_core_n`` falls, the fabric side may still send up to two L2
requests at the first three rising edges of ``clk_fabric``, and it drops the
responses of every transaction from before the reset. After either reset the link's
handshake stops both sides, clears the crossing FIFOs and releases them, so
the first L2 request after a release waits for it. The interface document
gives the delays (section "Resets").

Scan
----

Full scan in 16 chains, each within one clock domain. The scan flops have
only an inverting output, so a bit is inverted at every flop that it passes,
and ``scan_chains.txt`` gives the order.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
     - scan pins
   * - 0 to 13
     - ``clk_core``
     - 1,678 or 1,679
     - ``scan_in[0:13]``, ``scan_out[0:13]`` on the south edge
   * - 14 and 15
     - ``clk_fabric``
     - 822 and 821
     - ``scan_in[14:15]``, ``scan_out[14:15]`` in the middle of the north
       edge

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional (``func``)
     - 0
     - 0
     - 1176 and 1000 ps
   * - scan shift (``scan_shift``)
     - 1
     - 1
     - both 10 ns (100 MHz)

``test_mode`` holds every synchronized reset released, and ``scan_en`` opens
every clock gate. The scan shift simulation of the routed netlist shifts a
pattern through all 16 chains (``make scan-shift``).

``scan_en`` is held constant in both modes, so neither set of constraints
times its buffer tree, which drives the scan enable of every scan flop and the
test enable of every clock gate. At the slow corner the tree takes up to
1.42 ns from the pin. When the tester switches ``scan_en`` between shift and
capture, the next rising edge of ``clk_core`` must come at least 1.34 ns
after the switch and the next rising edge of ``clk_fabric`` at least 1.25 ns
after it, and the switch must come at least 0.33 ns after the last rising
edge of ``clk_core`` (0.20 ns at the fast corner). The figures are at the
block's clock pins and include the constraints' uncertainty and on-chip
variation. They leave no room within one 1176 ps cycle, so ``scan_en``
switches while the clocks run at the scan shift period or are stopped. They
come from a timing report of the release 1.4 layout with ``scan_en`` free and
an input delay of 0 on both clocks (``runs/release-1.4.rst``).
