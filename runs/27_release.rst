.. ============================================================================
.. 27_release.rst  Release 1.4 run of make signoff from a fresh clone
.. ============================================================================

====================================================
Run 27: release 1.4, make signoff from a fresh clone
====================================================

``make signoff`` ran once in a fresh clone of commit 0dfd401 with an empty
build folder. It synthesized the RTL, built the release 1.2 layout, applied
the root ECO of run 24 to a copy of it and the matched root and tree ECO of
run 26 to a copy of that, synthesized the patched RTL, wrote the hand-off
views from the matched database, ran the full sign-off of the three
configurations under the release bars against the figures of
``runs/signoff.csv``, and ran the project's own scripts and the rate change
on the routed netlist on the matched database. It took 6,904 s and ended
with status 0.

The three databases came out byte for byte as in the work tree where runs
24 and 26 were made: the ODB, DEF, netlist and SPEF of each have the same
hashes, and those of release 1.2 are run 23's. The GDS files hold the time
they were written and were not compared.

Sign-off
========

The three configurations ended in SIGNOFF PASS in func32, func16 and shift
at the slow, typical and fast corners:

::

   PASS  faults       6 of 6 items passed, 404 s
   SIGNOFF PASS cxlsa: 30 passed; not applicable: lock, frozen, antenna, levels
   PASS  frozen       6 of 6 items passed, 361 s
   SIGNOFF PASS cxlsa_eco: 30 passed; not applicable: lock, antenna, levels, faults
   PASS  frozen       6 of 6 items passed, 368 s
   SIGNOFF PASS cxlsa_match: 30 passed; not applicable: lock, antenna, levels, faults

The lock check found no locked limits beside the clone and was not
applicable there. In the work tree ``signoff lock`` passes. The faults of
the 1.2 configuration include the new ``prefetch_gate_test_enable_low``.
The matched ECO's frozen table against the 1.3 DEF gave 5 cells added,
8 resized, 4 moved and 33 nets routed again. The main figures are given in
the following table.

===============================  =================  =================  =================
Figure                           Release 1.2        Release 1.3        Release 1.4
===============================  =================  =================  =================
Setup slack, func32, SS          +37.6 ps           +37.6 ps           +37.5 ps
Setup slack, func16, SS          +319.3 ps          +320.9 ps          +320.8 ps
Setup slack, shift, SS           +637.2 ps          +637.0 ps          +637.1 ps
Hold slack, worst                +1.0 ps (shift)    +0.28 ps (shift)   +2.07 ps (shift)
Hold slack, func32, FF           +2.9 ps            +2.8 ps            +3.5 ps
Static IR drop                   1.29% (9.0 mV)     1.29% (9.0 mV)     1.29% (9.0 mV)
Power at the workload, TT        86.4 mW            86.4 mW            86.4 mW
Placed cells                     56,540             56,542             56,547
Coverage, lines and branches     99.8%, 99.3%       99.8%, 99.3%       99.8%, 99.3%
Mutants, all and control         28/30, 19/20       28/30, 19/20       28/30, 19/20
===============================  =================  =================  =================

Own scripts
===========

The project's five scripts passed on the matched database:

::

   FIGURE clock_func32_slow_link_latest_ps 345.2 350 PASS
   FIGURE clock_func16_slow_link_latest_ps 346.1 350 PASS
   FIGURE clock_func32_slow_link_skew_ps 61.9 80 PASS
   FIGURE clock_slow_host_mode_difference_ps 0.9 25 PASS
   FIGURE root_edge_difference_slow_ps -0.086 0.1 PASS
   FIGURE root_edge_difference_fast_ps -0.066 0.1 PASS
   FIGURE scan_flops_on_chains 20139 20139 PASS
   5 passed, 0 failed

Netlist rate change
===================

The rate change on the routed netlist passed at both corners from seeds 1
to 3, as the following table shows.

======  =====  ===================  ==================  ==================  ===============
Corner  Seed   Shortest phase,      ``tx_flit[0]``,     ``r0_flit[0]``,     Checks fired,
               root                 steady phase        steady phase        unwaived
======  =====  ===================  ==================  ==================  ===============
slow    1      0.5000 ns            0.4930 ns           0.4935 ns           37, 0
slow    2      0.5000 ns            0.4930 ns           0.4935 ns           1, 0
slow    3      0.5000 ns            0.4930 ns           0.4935 ns           0, 0
fast    1      0.5000 ns            0.4943 ns           0.4953 ns           2, 0
fast    2      0.5000 ns            0.4943 ns           0.4953 ns           39, 0
fast    3      0.5000 ns            0.4943 ns           0.4953 ns           4, 0
======  =====  ===================  ==================  ==================  ===============

Every run counted no edge twice and no phase next to a stop, switch or
reset under the steady phase at its pin. The four checks of the fast run
from seed 3 are one before the power-up reset, two on the first stage of
the lclk32 reset synchronizer and the removal check of its second stage,
all waived with their reasons (run 26).

What was not run
================

The root unit test on the patched RTL is not part of this target and was
not run again. It passed in run 24 by hand
(``CLK_ROOT_RTL=build/eco/rtl/clk_root.sv sh tests/run_clk_root.sh``), and the
patch has not changed since. The netlist run used seeds 1 to 3 only. The surviving mutant
on the prefetch line 3 clock gate's test enable is caught by no bench run.
