.. ============================================================================
.. 29_release.rst  Release 1.5 run of make signoff from a fresh clone
.. ============================================================================

====================================================
Run 29: release 1.5, make signoff from a fresh clone
====================================================

``make signoff`` ran once in a fresh clone of commit 0e4b78c with an empty
build folder. It built the release 1.2 layout and the two ECOs on copies of
it as before, wrote the hand-off views from the matched database with the
nine view sessions side by side, ran the full sign-off of the three
configurations under the release bars, and ran the project's seven scripts
and the rate change on the routed netlist on the matched database. It took
8,095 s and ended with status 0.

A first release run, in a fresh clone of commit 8c784fa, was stopped after
the sign-off of ``cxlsa`` ended in SIGNOFF FAIL on its faults check. The
clean copy of the new ``model_arc_faster`` fault failed, because the model
check read the link tree report, which ``make signoff`` does not build.
Commit 0e4b78c makes that report optional for the check, since it repeats
the latest register arrival that the check reads from the block, and counts
an own check that ends on an error as failed even when its row stands in
the pending list.

The three databases came out byte for byte as in the work tree where runs
24, 26 and 28 were made: the ODB, DEF, netlist and SPEF of each have the same
hashes. The nine Liberty models, the nine boundary SDC files and the LEF are
also byte for byte those of run 28. The hand-off GDS differs only in the time
stamp of its header, and KLayout's layout comparison finds the same content.

Sign-off
========

The three configurations ended as follows:

::

   PASS  faults       9 of 9 items passed, 608 s
   SIGNOFF PASS cxlsa: 30 passed; not applicable: lock, frozen, antenna, levels
   PASS  frozen       6 of 6 items passed, 384 s
   SIGNOFF PASS cxlsa_eco: 30 passed; not applicable: lock, antenna, levels, faults
   PASS  frozen       6 of 6 items passed, 362 s
   SIGNOFF PASS cxlsa_match: 30 passed; not applicable: lock, antenna, levels, faults

The faults of the 1.2 configuration include the three new ones, each
caught:

::

   speed_model_arc: late clock-to-output arc of lnk_tx_flit[7] in build/views/lib/cxlsa_func32_slow.lib made 20 ps faster
   FIGURE models_func32_slow_optimism_ps 15.31 1.0 FAIL  lnk_tx_flit[7] setup, 1060 slacks
   pin cfg_ack moved by 0.048 um in y: M4 (0 84.48 0.4 84.504) -> (0 84.528 0.4 84.552)
   FIGURE abstract_pin_rect_mismatches 1 0 FAIL layers and shapes
   M4 40/0 rectangle (263.810 132.018 264.310 132.042) added to cxlsa in build/views/cxlsa.gds
   FIGURE gds_notch_shapes 1 0 FAIL M4 1

The main sign-off figures are those of run 27, because the layout is the
same, as the following table shows.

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

Five of the project's seven scripts passed on the matched database, and the
two new ones failed on the two items that stand in ``signoff/pending``, so
they count as open:

::

   FIGURE clock_func32_slow_link_latest_ps 345.2 350 PASS
   FIGURE clock_func16_slow_link_latest_ps 346.1 350 PASS
   FIGURE clock_func32_slow_link_skew_ps 61.9 80 PASS
   FIGURE clock_slow_host_mode_difference_ps 0.9 25 PASS
   FIGURE root_edge_difference_slow_ps -0.086 0.1 PASS
   FIGURE root_edge_difference_fast_ps -0.066 0.1 PASS
   FIGURE scan_flops_on_chains 20139 20139 PASS
   FIGURE gds_notch_shapes 81 0 FAIL M5 32, V5 32, M6 17
   FIGURE gds_notch_area_um2 20.321 0 FAIL M5 0.225, V5 0.090, M6 20.007
   5 passed, 2 open, 0 failed

Every other figure of the abstract check passed: 1,649 pins, the size, the
L outline and the obstructions on M1 to M9.

The figures of both new checks equal run 28's. The models' worst optimism
and the pessimism per port group are given in the integration notes,
section 2.5, and the following lines show the verdicts.

::

   FIGURE models_func32_slow_optimism_ps 5.04 1.0 FAIL  scan_in[8] hold, 3273 slacks
   FIGURE models_func32_typical_optimism_ps 3.51 1.0 FAIL  scan_in[2] hold, 3273 slacks
   FIGURE models_func32_fast_optimism_ps 1.84 1.0 FAIL  scan_in[2] hold, 3273 slacks
   FIGURE models_func16_slow_optimism_ps 6.04 1.0 FAIL  scan_in[8] hold, 3273 slacks
   FIGURE models_func16_typical_optimism_ps 4.03 1.0 FAIL  scan_in[2] hold, 3273 slacks
   FIGURE models_func16_fast_optimism_ps 2.25 1.0 FAIL  scan_in[2] hold, 3273 slacks
   FIGURE models_shift_slow_optimism_ps 7.76 1.0 FAIL  scan_in[8] hold, 3280 slacks
   FIGURE models_shift_typical_optimism_ps 5.43 1.0 FAIL  scan_in[2] hold, 3280 slacks
   FIGURE models_shift_fast_optimism_ps 3.51 1.0 FAIL  scan_in[2] hold, 3280 slacks

Each model's worst optimism is at a scan input, and every other port is
within the bound.

Netlist rate change
===================

The rate change on the routed netlist passed at both corners from seeds 1
to 3, with every phase at the root output 0.5000 ns and the steady phases
of run 27 at the host port register clock pins (0.4930 and 0.4935 ns at the
slow corner, 0.4943 and 0.4953 ns at the fast corner), no phase next to a
stop under them, no edge counted twice and no unwaived timing check.

What was not run
================

The root unit test on the patched RTL is not part of this target and was
not run again (run 27). The netlist run used seeds 1 to 3 only. The link
tree report is not part of this target, and its figures in the integration
notes come from run 27 on the same database.
