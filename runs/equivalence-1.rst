Equivalence 1: placed netlist against the RTL
=============================================

CI proves the last netlist of its flow, the one written from the placed layout with the scan chains stitched,
equal to the RTL. The run was made on a clean clone of commit f5f713a with the equivalence target of commit
7ee093e. The netlist has scan_out taken off (the RTL ties it low) and the 7,389 tap cells dropped; scan_en is
held low and both resets are asserted for four cycles. The proof passed, with registers matched freely (not one to
one), scan_en held at 0, datapath registers without a reset allowed any value after reset, and the 14 SRAMs
compared at their pins. It took 2 minutes 36 s on four threads, without hints from synthesis. The synthesized netlist of the same run
was proved in 59 s with the hints.

A copy of the placed netlist whose output buffer on rf_req_ready was made an inverter failed as expected, with
a verdict of not equivalent.

A second copy, with one AND2 deep in the logic made an OR2, was still being searched after 10 minutes and was
stopped there. At the job's budget of an hour it would end without an answer (no answer), which CI counts as a
failure, but a hard-to-reach difference can cost CI that hour.

The checker's own verdict lines are kept in the tools folder's log excerpts.
