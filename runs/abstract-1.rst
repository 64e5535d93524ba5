Abstract 1: the hand-off timing models against the block
=========================================================

This run compares the three Liberty models of ``make handoff`` with the block's own timing, on the
working-tree build of commit f8d2903: its routed database, SPEF and hand-off views. For each corner (SS, TT,
FF) in mode func, ``flow/abstract_timing.tcl`` times the routed database with the same libraries, the same
SPEF and the view constraints that the model was written from (``func.sdc`` without its driving cell, with the
5% derates), and ``scripts/check_abstract.py`` looks the model's tables up at the block's own conditions.

What was compared
-----------------

With no driving cell, every data and clock pin has a slew of 0 ps, which is the first index of every check and
clock-to-output table. An output is looked up at the whole load of its net, 4 fF of ``set_load`` and the net
inside the block, since the model's load axis starts at that inner net. All checks are against the rising edge
of the clock pin, ``clk_core`` for the rf, l1 and scan chains 0 to 13, ``clk_fabric`` for l2 and chains 14 and
15.

========== ============================================================================================
figure     meaning
========== ============================================================================================
setup      ``setup_rising``: data delay plus the register's setup, less the early capture clock latency
hold       ``hold_rising``: late capture clock latency plus the register's hold, less the early data delay
c2o late   ``rising_edge`` without ``sdf_cond``: latest arrival at the output after the clock edge
c2o early  ``rising_edge`` with ``sdf_cond``: earliest arrival, which hold at the parent sees
========== ============================================================================================

Neither side holds clock uncertainty, which the parent adds. ``scan_en`` and ``test_mode`` are held at 0 in
this mode and are untimed in both the block and the models. The bound is 1% of the block's figure or 0.5 ps,
whichever is larger.

Cause and fix
-------------

The models' checks agreed with the block to 0.01 ps, but every clock to output was off by the derate, the
latest 5% short and the earliest 5% long. The block timed again without derates gave the model's values
(``l1_req_valid`` at TT, inner load only: 408.19 ps against the model's 408.37 ps), and the clock tree arcs
matched the block's latencies without derates (``clk_core`` 201.29 / 0.95 = 211.88 ps, the model's figure).
The model writer applies the derates to the port checks only and writes every delay arc with plain library
delays. Loading the constraints with ``read_sdc``, naming the corner, and giving the derates by kind or by
object all left the model unchanged.

``flow/handoff.tcl`` now reads the design-wide early and late factors from the constraints it copies and
scales the delay tables after writing the model: late groups by 1.05, early groups and the shortest clock tree
path by 0.95. Transition tables are left as they are, as the timer does not derate slews. The chip must give
the model cells a derate of 1, or the 5% counts twice.

Results
-------

Worst ports of each interface, in ps. Block is the block's figure, and the two differences are the model's
less the block's, before and after the fix. Edge is that of the data or output pin.

SS

========= ========= ==================== ==== ======== ======== ========
interface figure    port                 edge block    before   after
========= ========= ==================== ==== ======== ======== ========
rf        setup     rf_rsp_ready         rise -65.52   0.00     0.00
rf        hold      rf_req_desc[0]       fall 262.90   0.00     0.00
rf        c2o late  rf_rsp_lane_mask[3]  rise 573.51   -27.28   0.03
rf        c2o early rf_rsp_valid         fall 378.04   19.37    -0.50
l1        setup     l1_req_ready         rise 29.36    0.00     0.00
l1        hold      l1_rsp_data[118]     fall 228.72   0.00     0.00
l1        c2o late  l1_rsp_ready         fall 603.36   -28.48   0.27
l1        c2o early l1_req_data[209]     fall 380.17   19.64    -0.35
l2        setup     l2_rsp_valid         rise 44.24    0.00     0.00
l2        hold      l2_rsp_data[54]      fall 190.44   0.00     0.00
l2        c2o late  l2_req_data[52]      fall 474.55   -22.66   -0.07
l2        c2o early l2_req_data[128]     fall 331.51   17.07    -0.36
scan      setup     scan_in[14]          fall -111.26  0.00     0.00
scan      hold      scan_in[0]           fall 257.19   0.00     0.00
scan      c2o late  scan_out[0]          rise 474.34   -22.76   -0.18
scan      c2o early scan_out[14]         rise 322.38   16.70    -0.25
========= ========= ==================== ==== ======== ======== ========

TT

========= ========= ==================== ==== ======== ======== ========
interface figure    port                 edge block    before   after
========= ========= ==================== ==== ======== ======== ========
rf        setup     rf_rsp_ready         fall -56.78   0.00     0.00
rf        hold      rf_req_desc[0]       fall 199.69   0.00     0.00
rf        c2o late  rf_req_ready         fall 417.19   -19.86   0.00
rf        c2o early rf_rsp_data[248]     rise 280.68   14.65    -0.12
l1        setup     l1_req_ready         rise 10.74    0.00     0.00
l1        hold      l1_rsp_data[118]     fall 182.53   0.00     0.00
l1        c2o late  l1_rsp_ready         rise 445.55   -21.23   -0.01
l1        c2o early l1_req_data[209]     fall 281.00   14.54    -0.24
l2        setup     l2_rsp_valid         rise 21.33    0.00     0.00
l2        hold      l2_rsp_data[54]      fall 154.30   0.00     0.00
l2        c2o late  l2_req_data[52]      rise 348.20   -16.64   -0.06
l2        c2o early l2_req_data[78]      fall 246.81   12.80    -0.18
scan      setup     scan_in[14]          fall -90.91   0.00     0.00
scan      hold      scan_in[0]           fall 196.94   0.00     0.00
scan      c2o late  scan_out[0]          rise 351.70   -16.71   0.04
scan      c2o early scan_out[14]         fall 240.30   12.40    -0.24
========= ========= ==================== ==== ======== ======== ========

FF

========= ========= ==================== ==== ======== ======== ========
interface figure    port                 edge block    before   after
========= ========= ==================== ==== ======== ======== ========
rf        setup     rf_rsp_ready         rise -48.10   0.00     0.00
rf        hold      rf_req_desc[0]       fall 164.45   0.00     0.00
rf        c2o late  rf_req_ready         fall 329.82   -15.66   0.04
rf        c2o early rf_rsp_data[247]     rise 221.95   11.63    -0.05
l1        setup     l1_req_ready         rise 1.59     0.00     0.00
l1        hold      l1_rsp_data[72]      fall 153.90   0.00     0.00
l1        c2o late  l1_rsp_ready         rise 356.98   -17.00   0.00
l1        c2o early l1_req_data[209]     rise 224.33   11.70    -0.10
l2        setup     l2_rsp_valid         rise 9.98     0.00     0.00
l2        hold      l2_rsp_data[54]      fall 132.35   0.00     0.00
l2        c2o late  l2_req_data[52]      rise 275.93   -12.96   0.19
l2        c2o early l2_req_data[78]      fall 197.32   10.27    -0.11
scan      setup     scan_in[14]          rise -78.57   0.00     0.00
scan      hold      scan_in[0]           fall 162.71   0.00     0.00
scan      c2o late  scan_out[0]          rise 282.06   -13.42   0.01
scan      c2o early scan_out[14]         fall 192.11   9.98     -0.13
========= ========= ==================== ==== ======== ======== ========

Over every port and both edges the largest difference after the fix is 0.74 ps (SS, earliest output of
``l1_req_addr[40]``, 0.2% of its figure). The rest comes from the model's load axis, which is linear between
the library's load points where the block's delay is not.

The deliberate failure
----------------------

A copy of the fixed models, with the ``hold_rising`` tables of ``rf_req_desc[0]`` in the TT model scaled by
1.05, was given to ``make check-abstract``::

    TT      rf         rf_req_desc[0]      hold_rising clk_core rise, data fall            209.67     199.69     9.98       worst of both, over the bound
    FAIL TT: rf_req_desc[0] hold to clk_core, rise: model 201.03 ps, block 191.46 ps
    FAIL TT: rf_req_desc[0] hold to clk_core, fall: model 209.67 ps, block 199.69 ps
    check_abstract: 2 fault(s)
    make: *** [tools/route.mk:82: check-abstract] Error 1

A model with a line that the reader can't parse and a missing figures file each failed as well.

Not checked
-----------

The check covers setup, hold and clock to output. The clock tree and reset-to-output arcs were scaled by the
same fix but compared by hand only, for ``clk_core`` and ``l1_req_valid`` at TT. Minimum period and pulse
width, the scan-shift mode and the macros' own 10% derate inside a delay arc are not compared. No output path
of this layout shows a macro's share, since every port agrees within the bound. The runs took the routed
results and a copy of the hand-off folder through command-line variables, and ``make handoff`` ran from the
routed database, not from a new layout.
