.. ============================================================================
.. 35_release.rst  Release 1.7 run of make signoff from a fresh clone
.. ============================================================================

====================================================
Run 35: release 1.7, make signoff from a fresh clone
====================================================

``make signoff`` ran once in a fresh clone of commit a429407 with an empty
build folder. It built the release 1.2 layout and the four ECOs on copies of
it, wrote the hand-off views from the link ECO's database, ran the full
sign-off of ``cxlsa_link`` under the release bars, the project's seven
scripts, the link ECO's equivalence and the rate change on the routed
netlist. It took 3,390 s and ended with status 0.

Rebuild
=======

The release 1.2, notch ECO and link ECO databases came out byte for byte as
in the work tree where run 34 was made: the ODB of each, and the DEF,
netlist and SPEF of the link ECO, have the same hashes.

Sign-off
========

The sign-off ended as follows:

::

   PASS  slack        63 of 63 items passed, 205 s
   PASS  frozen       4 of 4 items passed, 163 s
   PASS  faults       9 of 9 items passed, 365 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cxlsa_link: 31 passed; not applicable: lock, antenna, levels

The lock check has nothing to compare in a clone outside the project's
folder; in the work tree it passed in run 34's sign-off. The release-only
fault, a leaf of the link tree loaded with 200 fF, was caught. The figures
equal run 34's: setup slack +39.7 ps in func32 at the slow corner, hold
slack +2.76 ps (shift, fast corner), static IR drop 1.29% on VDD, 86.5 mW.

Own scripts, equivalence and netlist run
========================================

The project's scripts gave ``6 passed, 1 open, 0 failed``. The open one is
``own_timing_models``, listed in ``signoff/pending``:

::

   FIGURE models_func32_slow_optimism_ps 5.57 1.0 FAIL  emu_m2s_viral hold, 3273 slacks
   FIGURE models_shift_slow_optimism_ps 4.85 1.0 FAIL  emu_m2s_viral hold, 3280 slacks
   FIGURE scan_flops_on_chains 20149 20149 PASS
   FIGURE root_edge_difference_slow_ps -0.099 0.1 PASS
   FIGURE root_edge_difference_fast_ps -0.074 0.1 PASS

``make link-equivalence`` proved the routed netlist equal to the patched
RTL (EQUIVALENT, exit 0). The rate change on the routed netlist passed at
both corners for seeds 1 to 3, with every phase at the root output 0.5000
ns.

Not done
========

The configurations of the earlier layouts were not run; they judge those
layouts against the RTL of release 1.6 and were signed off in run 33.
