.. ============================================================================
.. 22_test_mode_in_bench.rst  Test mode in the design's own bench
.. ============================================================================

===========================================
Run 22: test mode in the design's own bench
===========================================

Test mode was checked by a bench of its own, listed as an extra bench, which
a sign-off run under the release bars does not count. In release 1.1 the
eclk test multiplexer mutant therefore survived (run 21). The design's own
bench already had the twelve runs that the sign-off allows, so the test-mode
sequence now follows the reset_cfg run (``+test=reset_cfg +then=test_mode``),
whose traffic has drained by then. All three resets are asserted with the
functional clocks running, ``test_mode`` rises while every domain is held,
and the old sequence runs with every one of its checks. The separate bench
and its extra bench entry were removed at commit 0403d64.

What ran
========

The sign-off command ran the design's checks and the gate simulations at
commit 5ad9eab, with ``--only design,bench,coverage,mutants,gatesim`` on the
layout of run 20 (280 s). The results are given in the following table, with
run 21 for comparison.

==============================  ====================  ====================
Figure                          Run 21                Run 22
==============================  ====================  ====================
Bench runs passing              12 of 12              12 of 12
Gate simulation runs passing    24 of 24              24 of 24
Coverage, lines and branches    99.8% and 99.3%       99.8% and 99.3%
Mutants, all                    27 of 30              28 of 30
Mutants, control                19 of 20              19 of 20
==============================  ====================  ====================

Under ``--only`` the extra-bench distinction no longer applies, since there
is no extra bench, so the counts above are those of the design's own bench.
The other eleven runs, and reset_cfg without ``+then``, printed the same logs
as before. The eclk mux mutant applied to a scratch copy of the RTL made the
reset_cfg run fail in its test-mode phase, with an output moving 8.4 ns after
the last rising sclk edge.

Open
====

The specification calls ``test_mode`` static, while the run raises it in
mid-simulation with every reset held, so registers without a reset begin the
test-mode phase with values from the functional part instead of unknowns. A
fault that fails the reset_cfg part first keeps the test-mode checks from
running. The clock gate test enable mutant of read data prefetch line 3 still
survives.
