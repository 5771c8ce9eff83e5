.. ============================================================================
.. 18_release.rst  Release 1.0 run of make signoff from a fresh clone
.. ============================================================================

====================================================
Run 18: release 1.0, make signoff from a fresh clone
====================================================

``make signoff`` ran once in a fresh clone of commit c9cd54c with an empty
build folder. It synthesized the RTL, built the layout of run 15, wrote the
hand-off views, ran the full sign-off with ``--record``, the project's own
scripts and the rate change on the routed netlist. It took 3,215 s, and the
command ended with status 2 because the netlist rate change failed.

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
   PASS  goals        4 of 4 items passed
   PASS  rebuilt      1 of 1 items passed
   PASS  faults       4 of 4 items passed
           note: 1 faults are planted only at a release
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cxlsa: 30 passed; not applicable: frozen, antenna, levels, record

The main figures are given in the following table.

===============================  ==================================
Figure                           Value
===============================  ==================================
Setup slack, func32, SS          +82.1 ps
Setup slack, func16, SS          +323.3 ps
Setup slack, shift, SS           +646.1 ps
Hold slack, worst                +0.09 ps (shift, FF)
Hold slack, func32 and func16    +3.8 ps (FF)
Port register window, lclk32     8.3 ps of 50 ps (SS)
Clock pin slew                   31.2 ps of 60 ps (TT)
Static IR drop                   1.28% (8.94 mV) on VDD
Power at the workload, TT        86.4 mW (73.3 mW macros)
Die area                         61,980 um2 (goal at most 61,990)
Placed cells                     56,747 (47,186 synthesized)
Coverage, lines and branches     99.8% and 99.3%
Mutants, all and control         28 of 30, 19 of 20
===============================  ==================================

The worst hold path is the input ``lnk_rx_flit[78]`` into
``u_lnk_rx/r0_flit[78]`` in shift at FF, where the tester's budget counts from
the sclk reference register with no common-path credit. The fault entry on
the link tree (``link_leaf_loaded``) is planted only at a release run
(``--release``), which this run was not.

Project scripts
===============

The four scripts passed on the same database:

::

   FIGURE clock_func32_slow_link_latest_ps 323.2 350 PASS
   FIGURE clock_func32_slow_link_skew_ps 73.5 80 PASS
   FIGURE clock_slow_host_mode_difference_ps 0.2 25 PASS
   FIGURE area_start_util_pct 53.28 50..54 PASS
   FIGURE area_slvt_share_pct 0.91 28 PASS
   FIGURE scan_flops_on_chains 20139 20139 PASS
   FIGURE four_state_run1_unknown_samples 0 0 PASS
   4 passed, 0 failed

Netlist rate change
===================

The rate change on the routed netlist failed at both corners (run 17). At the
fast corner the run itself went through: 8,164 flits toward the block and
8,163 toward the host, ten stops of the root, one link reset and no edge
counted twice, but every 32 GT/s low phase was under 0.5 ns (0.499 ns at the
root, 0.493 ns at ``r0_flit[0]``). At the slow corner, from the random start
state of seed 1, the clock of ``u_tx_pack/tx_flit[0]`` turned unknown at
84.8 ns and the link never came up, so no flit moved.
