Model cases 1: the model's counterexamples in the testbench
===========================================================

Every finding and counterexample sequence of the protocol models (sequences 1 to 18 and the write-buffer,
bypass and flush findings of the model README) now runs as a directed phase of the top-level testbench: the
pipeline sequences in run ``test=rewrite_rate``, the reset sequences in ``test=core_reset`` and
``test=fabric_reset``. Each phase loads every written sample afterwards and the existing scoreboard checks the
responses, the L1 stream and the L2 content; the flush phases also compare the L2 with the model at the flush
response, and the fabric-reset phases check that the held requests come again in order with their ids. The
twelve runs take 3.6 s in Verilator, and the mutant check still catches 26 of 30 and 17 of 20.

Eight copies of the RTL with one rule of the write buffer broken, as in the model's rejected variants, were run
through ``test=rewrite_rate`` in the simulator:

====== ========================================================== ==========================================
copy   broken rule                                                result
====== ========================================================== ==========================================
p1     D4 does not re-search the W result                         BENCH FAIL, wrong L1 address at cycle 1828
p2     the drain ignores every pin                                BENCH FAIL, wrong L1 address at cycle 1828
p3     the drain ignores the R5 pin                               write buffer assertion
p4     a merged entry is freed when it drains                     BENCH FAIL at cycle 3563
p5     the hold has no R5 term                                    write buffer assertion
p6     no R5 forward                                              BENCH FAIL, wrong lane mask at cycle 1796
p7     D4 takes a buffer entry ahead of W                         BENCH FAIL at cycle 2045
p8     a direct write even when the line has a buffer entry       passes
====== ========================================================== ==========================================

The first failures of p1, p2, p6 and p7 come from phases that were there before; the new phases were not run
alone against these copies. Copy p8 also passes the mask cache unit test. In the RTL the entry still merges in
that case, so the bank and the entry both hold the newest line and no output differs; the model's variant of
this rule differs in that respect. It stays listed here as a rule that no test of ours can tell apart.
