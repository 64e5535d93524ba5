Mutants 1: answering the first survivors
========================================

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic. On the bench of
commit 7763204 it caught 24 of 30 (80%, the bar is 85%) and 17 of 20 (85%, the bar is 70%)::

    FAIL  mutants      1 of 2 items passed, 622 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

We added stimulus rather than changing the design or the draw. Every descriptor bit is now used at both values
(random wide fields, then their complements), the one-tile compare is exercised over the full coordinate range
with each lane leading in turn, a store stream under a slow L1 wraps the store-data queue with all 64 entries in
use, a flush with the L2 stopped fills the L2 request FIFO, and a core reset falls between the channel beats of
a store. The bench's twelve runs take 3.5 s in Verilator.

========= ============ ============
group     before       after
========= ============ ============
all       24 of 30     26 of 30
control   17 of 20     17 of 20
========= ============ ============

A second draw (``--seed 2``) gave 27 of 30 and 17 of 20.

Survivors
---------

These four of the all-module draw and three of the control draw survive. We found no test that can reach them,
for the reasons below. They stay listed here.

* Tile split, ``lane_y[13]`` stuck at 1 in ``match[5][3]``. That compare is only used when lane 5 leads while
  lane 3 is still waiting, which never happens because the lowest remaining lane always leads. The mirror
  compare ``match[3][5]`` stuck at 0 was placed in a scratch copy and is caught by the new split stimulus. Half
  of the pairwise compares (28) are therefore logic that no input reaches, a simplification for the RTL.
* L2 request FIFO full compare, bit 1 inverted. The core side holds at most four transactions and frees one
  only on its response, so a fifth word is never pushed. The mutant's false fulls only delay pushes (11,514
  against 11,299 cycles in the backpressure run), and the specification sets no rate for the L2 link.
* Miss handler, ``start`` stuck at 1, and its case match stuck at 1 (control). The working registers load in
  every idle cycle, but the handler leaves idle only in a cycle where ``start`` is 1, when both load the same
  values.
* Reorder-buffer write clock inverted. Every write input comes from rising-edge flops, so the write lands half a
  cycle early, which zero-delay simulation cannot see; the wrapper forbids a read of the entry in that cycle.
* Control: the store-data queue index advanced by loads. Reorder-buffer credits return in order, so a reused
  index is at least 64 beats later, when the older store has been read and acknowledged.
* Control: the reset term of the store merge register's clock-gate enable. The register is never read before a
  store loads it, and the first load starts from zero through the ``clear`` flop, which has its own reset.
