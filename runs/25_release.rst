.. ============================================================================
.. 25_release.rst  Release 1.3 run of make signoff from a fresh clone
.. ============================================================================

====================================================
Run 25: release 1.3, make signoff from a fresh clone
====================================================

``make signoff`` ran once in a fresh clone of commit 86fc3d5 with an empty
build folder. It synthesized the RTL, built the release 1.2 layout, applied
the link clock root ECO of run 24 to a copy of it, synthesized the patched
RTL, wrote the hand-off views from the ECO database, ran the full sign-off
of both configurations under the release bars against the figures of
``runs/signoff.csv``, and ran the project's own scripts and the rate change
on the routed netlist on the ECO database. It took 5,435 s, and the command
ended with status 2 because the netlist rate change failed at the fast
corner.

The release 1.2 database came out byte for byte as before: its ODB, DEF,
netlist and SPEF have the hashes of run 23's, and the synthesized netlist
too. The GDS holds the time it was written, so its hash differs, and it was
not compared otherwise. The ECO database equals the one of the record runs
of run 24.

Sign-off
========

Both configurations ended in SIGNOFF PASS in func32, func16 and shift at the
slow, typical and fast corners:

::

   PASS  faults       5 of 5 items passed, 376 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cxlsa: 30 passed; not applicable: lock, frozen, antenna, levels
   PASS  frozen       6 of 6 items passed, 308 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cxlsa_eco: 30 passed; not applicable: lock, antenna, levels, faults

The lock check found no locked limits beside the clone and was not
applicable there. In the work tree ``signoff lock`` passes. The ECO's frozen
table gave 2 cells added, 4 resized, 1 moved and 13 nets routed again. The
main figures are given in the following table.

===============================  ======================  ======================
Figure                           Release 1.2 layout      ECO layout
===============================  ======================  ======================
Setup slack, func32, SS          +37.6 ps                +37.6 ps
Setup slack, func16, SS          +319.3 ps               +320.9 ps
Setup slack, shift, SS           +637.2 ps               +637.0 ps
Hold slack, worst                +1.0 ps (shift, FF)     +0.28 ps (shift, FF)
Hold slack, func32 and func16    +2.9 ps (FF)            +2.8 ps (FF)
Static IR drop                   1.29% (9.0 mV)          1.29% (9.0 mV)
Power at the workload, TT        86.4 mW                 86.4 mW
Die area                         61,980 um2              61,980 um2
Placed cells                     56,540                  56,542
Coverage, lines and branches     99.8% and 99.3%         99.8% and 99.3%
Mutants, all and control         28 of 30, 19 of 20      28 of 30, 19 of 20
===============================  ======================  ======================

Project scripts
===============

The five scripts passed on the ECO database:

::

   FIGURE clock_func32_slow_link_latest_ps 347.4 350 PASS
   FIGURE clock_slow_host_mode_difference_ps 1.9 25 PASS
   FIGURE clock_fast_host_mode_difference_ps 1.2 25 PASS
   FIGURE root_edge_difference_slow_ps 0.005 0.1 PASS
   FIGURE root_edge_difference_fast_ps 0.054 0.1 PASS
   5 passed, 0 failed

Netlist rate change
===================

The rate change on the routed ECO netlist ran at both corners from the random
start states of seeds 1, 2 and 3. At every run the link came up, and the
traffic, the ten switches and the link reset went through with no unwaived
timing check. At the slow corner all three runs passed with every phase at
the root output at 0.5000 ns. At the fast corner all three failed on the
phase limit alone:

::

   FIGURE fast clock root: 9207 rising edges, shortest high 0.4999 ns at
   8193.0528 ns, shortest low 0.5001 ns at 4309.5529 ns, 10 stops, ...
   ERROR fast CLOCK FAIL root at 85.053 ns: high phase of 0.4999 ns

The flits toward the host were 8,937, 8,048 and 7,422 at the slow corner,
and 8,937, 8,049 and 7,442 at the fast corner. The cause and the attempts are
in run 24, and ``signoff/pending`` lists the item.
