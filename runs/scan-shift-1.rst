Scan shift 1: placed netlist
============================

The scan shift testbench ran on the netlist written from the placed layout of run placement-1 (106,495
components, 21,303 scan flops in 16 chains). Both clocks ran at 10 ns with test_mode and scan_en at 1 and the
functional inputs open. Two patterns of the longest chain's length plus 64 cycles went through every chain.
Each output stayed unknown until exactly its chain's length and then matched. Every flop was read by name over
17 cycles, the last after each clock had run 16 cycles alone.

=========== ========== ============ ======== ==========
chains      clock      flops        compared mismatches
=========== ========== ============ ======== ==========
0 to 13     clk_core   1405 to 1406 1551     0
14, 15      clk_fabric 811          2146     0
=========== ========== ============ ======== ==========

The chain list passed its checks: 14 and 2 chains, 0.1% and 0.0% apart, every scan flop in one chain, and the
12 synchronizer first stages each followed by their own second stage. The run takes about 10 s.

A layout with two scan inputs swapped failed as expected::

    ERROR: scan_out[10] is 1 after edge 806, expected x
    21303 flops read by name 17 times, 15949 readings wrong

A netlist with up to 24 buffers of zero delay in front of each flop's clock also passed without the 20 ps
clock-to-output delay of the cell copy. The delay is kept because the routed clock tree should not depend on
the simulator's order of events. The routed netlist has not been run yet. The simulation has no timing, so
hold on the shift paths is left to the timing sign-off. The stitch leaves 16 tie cells driving dead nets that
still carry the old scan_out names; they are harmless to the shift and are to be removed in the stitch script.
