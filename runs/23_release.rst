.. ============================================================================
.. 23_release.rst  Release 1.2 run of make signoff from a fresh clone
.. ============================================================================

====================================================
Run 23: release 1.2, make signoff from a fresh clone
====================================================

``make signoff`` ran once in a fresh clone of commit 0381cfa with an empty
build folder. It synthesized the RTL, built the layout of run 20, wrote the
hand-off views, ran the full sign-off under the release bars against the
figures of ``runs/signoff.csv``, the project's own scripts and the rate
change on the routed netlist. It took 3,508 s, and the command ended with
status 2 because the netlist rate change failed. Against release 1.1 (run
21) only the bench changed: the reset_cfg run goes on into test mode (run
22). The routed database was byte for byte the one of runs 20 and 21.

The run compared its figures with ``runs/signoff.csv``, written by ``make
signoff-record`` on the same layout at commit 294cf0a (run 21).

Sign-off
========

The sign-off run ended in SIGNOFF PASS in func32, func16 and shift at the
slow, typical and fast corners:

::

   PASS  slack        63 of 63 items passed
   PASS  clocks       27 of 27 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS cxlsa: 31 passed; not applicable: frozen, antenna, levels

The main figures are given in the following table.

===============================  ==================================
Figure                           Value
===============================  ==================================
Setup slack, func32, SS          +37.6 ps
Setup slack, func16, SS          +319.3 ps
Setup slack, shift, SS           +637.2 ps
Hold slack, worst                +1.0 ps (shift, FF)
Hold slack, func32 and func16    +2.9 ps (FF)
Port register window, lclk32     16.7 ps of 50 ps (SS)
Clock pin slew                   31.5 ps of 60 ps (TT)
Static IR drop                   1.29% (9.0 mV) on VDD
Power at the workload, TT        86.4 mW (73.3 mW macros)
Die area                         61,980 um2 (goal at most 61,990)
Placed cells                     56,540 (47,186 synthesized)
Coverage, lines and branches     99.8% and 99.3%
Mutants, all and control         28 of 30, 19 of 20
===============================  ==================================

The worst setup path runs from ``u_m2s_stage/u_req/rd_ptr[1]`` to the write
data input of the request queue macro ``u_q_req/u_mem_lo``. The worst hold
path is the input ``emu_s2m_dat_data[51]`` into
``u_emu_s2m/g_slot[2].slot_word[51]`` in shift at FF. Under the release bars
only the design's own bench counts for mutants, which now catches the eclk
test multiplexer mutant in the test-mode phase of the reset_cfg run. The
survivors are the clock gate test enable of read data prefetch line 3 and
the two mutants proved equivalent by the equivalence checker, one in each
draw. All five fault entries failed
their check as they must, the link tree's (``link_leaf_loaded``, 80 ps of
skew) included.

Project scripts
===============

The four scripts passed on the same database:

::

   FIGURE clock_func32_slow_link_latest_ps 335.3 350 PASS
   FIGURE clock_func32_slow_link_skew_ps 68.1 80 PASS
   FIGURE clock_slow_host_mode_difference_ps 0.1 25 PASS
   FIGURE area_start_util_pct 53.28 50..54 PASS
   FIGURE area_slvt_share_pct 0.91 28 PASS
   FIGURE scan_flops_on_chains 20139 20139 PASS
   FIGURE four_state_run1_unknown_samples 0 0 PASS
   4 passed, 0 failed

Netlist rate change
===================

The rate change on the routed netlist ran at both corners from the random
start state of seed 1, with the clock pin nets held at 0 until the clocks
start (run 19). The link came up at both corners, and the traffic, the ten
switches and the link reset went through. The figures are given in the
following table.

=======================================  ==================  ==================
Figure                                   Slow                Fast
=======================================  ==================  ==================
Flits taken by the block                 7,838               7,838
Flits taken by the host                  7,837               7,837
Shortest low phase, root output          0.493 ns            0.499 ns
Shortest low phase, ``tx_flit[0]`` CLK   0.482 ns            0.493 ns
Shortest low phase, ``r0_flit[0]`` CLK   0.485 ns            0.494 ns
Shortest high phase, root output         0.507 ns            0.501 ns
Edges counted twice                      0                   0
Unwaived timing checks                   0                   0
Run time                                 30 s                31 s
=======================================  ==================  ==================

Annotation was complete at both corners (56,062 of 56,062 cells, every
IOPATH, INTERCONNECT and TIMINGCHECK entry, 14 of 14 macros). Every low
phase of the steady 32 GT/s clock is under the 0.5 ns limit, as in run 17,
so both corners fail the check:

::

   ERROR slow CLOCK FAIL root at 85.594 ns: low phase of 0.493 ns
   NETLIST RATE CHANGE slow FAIL
   ERROR fast CLOCK FAIL root at 85.555 ns: low phase of 0.499 ns
   NETLIST RATE CHANGE fast FAIL

Open
====

The phase limit stays in ``signoff/pending``. The netlist run used seed 1
alone, and the hold and setup margins of the table above are thin.
