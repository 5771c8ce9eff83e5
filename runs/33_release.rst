.. ============================================================================
.. 33_release.rst  Release 1.6 run of make signoff from a fresh clone
.. ============================================================================

====================================================
Run 33: release 1.6, make signoff from a fresh clone
====================================================

``make signoff`` ran once in a fresh clone of commit 01185fe with an empty
build folder, after the notch ECO had been given the clock buffer move of
run 32. It built the release 1.2 layout and the three ECOs on copies of it,
wrote the hand-off views from the notch ECO's database, ran the full
sign-off of the four configurations under the release bars, the project's
seven scripts, the ECO equivalence and the rate change on the routed netlist
of the notch ECO's database. It took 14,649 s and ended with status 0: every step passed.

Rebuild
=======

The four databases came out byte for byte as in the work tree where run 32
was made: the ODB, DEF, netlist and SPEF of the release 1.2 layout, of both
link clock ECOs and of the notch ECO have the same hashes. Those of the
release 1.2, 1.3 and 1.4 databases are also those of run 31. The 29 view
files other than the GDS (Liberty models, boundary and mode SDC files,
SPEF, LEF, netlist, DEF, database and PCS pin order) are byte for byte those
of run 32, and KLayout's layout comparison finds the hand-off GDS and the
notch ECO's GDS equal to run 32's.

Sign-off
========

The four configurations ended as follows:

::

   PASS  faults       9 of 9 items passed, 866 s
   SIGNOFF PASS cxlsa: 30 passed; not applicable: lock, frozen, antenna, levels
   PASS  frozen       6 of 6 items passed, 536 s
   SIGNOFF PASS cxlsa_eco: 30 passed; not applicable: lock, antenna, levels, faults
   PASS  frozen       6 of 6 items passed, 555 s
   SIGNOFF PASS cxlsa_match: 30 passed; not applicable: lock, antenna, levels, faults
   PASS  frozen       6 of 6 items passed, 561 s
   SIGNOFF PASS cxlsa_notch: 30 passed; not applicable: lock, antenna, levels, faults

Every verdict line compares the run's figures with ``runs/signoff.csv``
(record, 18 of 18 items each). The faults of the release 1.2 configuration,
planted under the release bars, were all caught, the three view faults on
the notch ECO's database among them. The main figures of the notch ECO's
layout are those of run 32: setup slack +37.5 ps in func32 at the slow
corner, hold slack +2.64 ps at worst (shift, fast corner), static IR drop
1.29% (9.0 mV) on VDD and 1.10% on VSS, 86.4 mW at the typical corner.

Own scripts
===========

The project's seven scripts passed on the notch ECO's database (``7
passed, 0 open, 0 failed``), with ``signoff/pending`` empty, and
``eco/untouched.py`` passed as part of the notch ECO's build. Every figure
equals run 32's. The four model latency lines of run 32 also named the
link tree report's insertion, which this target does not build; their
figures are the same. Among them:

::

   FIGURE clock_func32_slow_link_latest_ps 345.5 350 PASS
   FIGURE clock_func16_slow_link_latest_ps 346.1 350 PASS
   FIGURE clock_slow_host_mode_difference_ps 0.6 25 PASS
   FIGURE root_edge_difference_slow_ps -0.099 0.1 PASS
   FIGURE root_edge_difference_fast_ps -0.075 0.1 PASS
   FIGURE models_shift_slow_optimism_ps 0.62 1.0 PASS  scan_in[1] hold, 3280 slacks
   FIGURE models_func16_slow_lclk16_latency_ps 2.4 6.0 PASS  model 240.1 to 343.6, block registers 238.0 to 346.1 ps
   FIGURE gds_notch_shapes 0 0 PASS

ECO equivalence and netlist rate change
=======================================

``make eco-equivalence`` proved the notch ECO's netlist equal to the
matched one (EQUIVALENT, exit 0).

The rate change on the routed netlist passed at both corners for seeds 1 to
3 (``NETLIST RATE CHANGE slow PASS`` and ``fast PASS`` for each seed).
Every phase at the root output is 0.5000 ns, with no phase under it and no
edge counted twice. The shortest steady phases at the host port register
clock pins, the same for every seed, are given in the following table; no
phase next to a stop is shorter than them.

==================  ===========  ===========
Pin                 Slow corner  Fast corner
==================  ===========  ===========
Root output         0.5000 ns    0.5000 ns
``tx_flit[0]`` CLK  0.4930 ns    0.4943 ns
``r0_flit[0]`` CLK  0.4935 ns    0.4953 ns
``r0_valid`` CLK    0.4924 ns    0.4950 ns
==================  ===========  ===========

Every run annotated all 56,080 cells and 852,784 timing checks, and no
timing check fired unwaived.

CI
==

``make ci`` in a clone of commit 01185fe, run beside the release run, ended
with ``6 passed, 0 failed`` in about 760 s.

What was not run
================

The root unit test on the patched RTL and the link tree report are not part
of this target; the link tree report was built in run 32 on the same
database. The netlist run used seeds 1 to 3 only.
