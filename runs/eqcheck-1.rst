Equivalence 1: placed netlist against the RTL
=============================================

CI proves the last netlist of its flow, the one written from the placed layout with the scan chains stitched,
equal to the RTL. The run was made on a clean clone of commit f5f713a with the equivalence target of commit
7ee093e. The netlist has scan_out taken off (the RTL ties it low) and the 7,389 tap cells dropped; scan_en is
held low and both resets are asserted for four cycles::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
    free (not paired one to one), assuming inputs held at constants: scan_en=0 ... boxes, compared at their
    pins alone: 14

It took 2 minutes 36 s on four threads, without hints from synthesis. The synthesized netlist of the same run
was proved in 59 s with the hints.

A copy of the placed netlist whose output buffer on rf_req_ready was made an inverter failed as expected::

    Verdict: NOT-EQUIVALENT (exit 1)

A second copy, with one AND2 deep in the logic made an OR2, was still being searched after 10 minutes and was
stopped there. At the job's budget of an hour it would end without an answer (exit 2), which CI counts as a
failure, but a hard-to-reach difference can cost CI that hour.
