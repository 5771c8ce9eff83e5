.. ============================================================================
.. 31_release.rst  Release 1.6 run of make signoff from a fresh clone
.. ============================================================================

====================================================
Run 31: release 1.6, make signoff from a fresh clone
====================================================

``make signoff`` ran once in a fresh clone of commit 418f8a2 with an empty
build folder. It built the release 1.2 layout and the three ECOs on copies
of it, wrote the hand-off views from the notch ECO's database, ran the full
sign-off of the four configurations under the release bars, the project's
seven scripts, the ECO equivalence and the rate change on the routed netlist
of the notch ECO's database. It took 14,999 s and ended with status 2,
because the rate change on the routed netlist failed at both corners. Every
other step passed.

Rebuild
=======

The four databases came out byte for byte as in the work tree where run 30
was made: the ODB, DEF, netlist and SPEF of the release 1.2 layout, of both
link clock ECOs and of the notch ECO have the same hashes. The nine Liberty
models, the nine boundary SDC files, the LEF, the netlist, the mode SDC
files and the PCS pin order are also byte for byte those of run 30, and
KLayout's layout comparison finds the hand-off GDS equal to run 30's.

A build of release 1.5's commit (ee58b96) on the same machine, through the
matched ECO, gave the same ODB, DEF, netlist and SPEF hashes for the release
1.2, 1.3 and 1.4 databases as the work tree, whose flow differs from it by
one comment in the notch script. Their GDS files differ in the time stamps
of the file and cell headers, and KLayout's layout comparison finds them
equal.

Sign-off
========

The four configurations ended as follows:

::

   PASS  faults       9 of 9 items passed, 656 s
   SIGNOFF PASS cxlsa: 30 passed; not applicable: lock, frozen, antenna, levels
   PASS  frozen       6 of 6 items passed, 530 s
   SIGNOFF PASS cxlsa_eco: 30 passed; not applicable: lock, antenna, levels, faults
   PASS  frozen       6 of 6 items passed, 500 s
   SIGNOFF PASS cxlsa_match: 30 passed; not applicable: lock, antenna, levels, faults
   PASS  frozen       5 of 5 items passed, 459 s
   SIGNOFF PASS cxlsa_notch: 30 passed; not applicable: lock, antenna, levels, faults

Every verdict line compares the run's figures with ``runs/signoff.csv``
(record, 18 of 18 items each). The faults of the release 1.2 configuration,
planted under the release bars, were all caught, the three view faults on
the notch ECO's database among them. The main figures of the four layouts
are given in the following table.

===============================  ===============  ===============  ===============  ===============
Figure                           Release 1.2      Release 1.3      Release 1.4      Release 1.6
===============================  ===============  ===============  ===============  ===============
Setup slack, func32, SS          +37.6 ps         +37.6 ps         +37.5 ps         +37.5 ps
Setup slack, func16, SS          +319.3 ps        +320.9 ps        +320.8 ps        +320.8 ps
Setup slack, shift, SS           +637.2 ps        +637.0 ps        +637.0 ps        +637.1 ps
Hold slack, worst (shift, FF)    +1.0 ps          +0.28 ps         +2.07 ps         +2.65 ps
Hold slack, func32, FF           +2.9 ps          +2.8 ps          +3.5 ps          +3.5 ps
Static IR drop, VDD              1.29% (9.0 mV)   1.29% (9.0 mV)   1.29% (9.0 mV)   1.29% (9.0 mV)
Power at the workload, TT        86.4 mW          86.4 mW          86.4 mW          86.4 mW
Coverage, lines and branches     99.8%, 99.3%     99.8%, 99.3%     99.8%, 99.3%     99.8%, 99.3%
Mutants, all and control         28/30, 19/20     28/30, 19/20     28/30, 19/20     28/30, 19/20
===============================  ===============  ===============  ===============  ===============

Own scripts
===========

The project's seven scripts passed on the notch ECO's database (``7
passed, 0 open, 0 failed``), and ``signoff/pending`` held none of their rows.
The failed rate change below now stands there as a row of its own. The
figures equal run 30's, among them:

::

   FIGURE clock_func32_slow_link_latest_ps 345.2 350 PASS
   FIGURE clock_func16_slow_link_latest_ps 346.1 350 PASS
   FIGURE root_edge_difference_slow_ps -0.087 0.1 PASS
   FIGURE root_edge_difference_fast_ps -0.066 0.1 PASS
   FIGURE models_shift_slow_optimism_ps 0.62 1.0 PASS  scan_in[1] hold, 3280 slacks
   FIGURE models_func16_slow_lclk16_latency_ps 2.4 6.0 PASS  model 240.1 to 343.6, block registers 238.0 to 346.1 ps
   FIGURE gds_notch_shapes 0 0 PASS

The library check held every script to the 18 Liberty files per corner
that the Makefile states. On the matched database, the clock tree and root
edge scripts gave the same fast-corner figures with the old file pattern,
which also read the SIMPLE RVT FF library of 250407, as with the stated
set, because in the kit the 211120 name is a link to that file. The
following table gives them (ps).

=======================================  ======  ======
Figure, fast corner                      Old     New
=======================================  ======  ======
Link tree latest, func32                 222.1   222.1
Link tree latest, func16                 222.4   222.4
Link tree skew, func32 and func16        47.3    47.3
eclk skew                                29.7    29.7
rclk skew                                5.6     5.6
Mode difference at the host registers    0.3     0.3
lclk32 rise less fall at the root        -0.066  -0.066
=======================================  ======  ======

ECO equivalence and netlist rate change
=======================================

``make eco-equivalence`` proved the notch ECO's netlist equal to the
matched one (EQUIVALENT, exit 0).

The rate change on the routed netlist failed at both corners for every
seed, at the root output only:

::

   ERROR slow CLOCK FAIL root at 85.603 ns: low phase of 0.4999 ns
   ERROR fast CLOCK FAIL root at 85.054 ns: high phase of 0.4999 ns
   NETLIST RATE CHANGE slow FAIL
   NETLIST RATE CHANGE fast FAIL

The root phases are 0.5001 and 0.4999 ns at both corners, where release 1.4
gave 0.5000 ns, so the rounded SDF sums of the two edges of lclk32 now
differ by one 0.1 ps step. The phases at the host port register clock pins
are as in release 1.4 within 0.1 ps: the shortest steady phases are
0.4929 ns (``tx_flit[0]``), 0.4934 ns (``r0_flit[0]``) and 0.4923 ns
(``r0_valid``) at the slow corner, and 0.4944, 0.4954 and 0.4951 ns at the
fast corner, with no phase next to a stop under them and no edge counted
twice.

The cause is the notch ECO. The lclk32 and lclk16 pins stand within 3 um of
the notch's inner corner, where the cut VSS M6 strap and the first cut M5
strap ran, and the extracted capacitance of both input nets fell by
0.015 fF. The timer's rise-less-fall difference at the root moved by only
0.001 ps (-0.086 to -0.087 ps at the slow corner), but the edge match of
run 26 has no margin, so the rounding flipped. A fix needs the root's
edge match done again on the notch ECO's database, or a root whose edges
match with margin. It was not attempted in this run.

CI
==

``make ci`` in a clone of commit 418f8a2 ended with ``6 passed, 0 failed``
in 756 s. A first run from an empty build folder failed the unit tests only,
because pytest was not installed on this machine; ``.ci/run`` installs it.

What was not run
================

The root's edge match was not redone, so the rate change stays failed.

The root unit test on the patched RTL and the link tree report are not part
of this target. The link tree report was built in run 30 on the same
database. The netlist run used seeds 1 to 3 only.
