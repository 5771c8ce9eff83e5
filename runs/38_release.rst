.. ============================================================================
.. 38_release.rst  Release 1.8 sign-off from a fresh clone
.. ============================================================================

===============================================
Run 38: release 1.8 sign-off from a fresh clone
===============================================

Commit 58c903b was cloned into an empty folder with an empty build folder,
and ``make signoff`` ran there. It rebuilt every layout from the synthesis
on, the five ECOs and the views, and ran the sign-off of ``cxlsa_regs``
under the release bars, the project's scripts, ``make regs-equivalence``
and the netlist rate change. The command took 3,423 s and ended with
status 0.

Every routed database (release 1.2 and the five ECOs) and the register
ECO's DEF are byte for byte those of run 37 in the work tree. The GDS files
are the same size and differ only in the dates of their library and
structure records.

Sign-off
========

::

   PASS  frozen       4 of 4 items passed
   PASS  slack        63 of 63 items passed
   PASS  faults       9 of 9 items passed, 362 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cxlsa_regs: 31 passed; not applicable: lock, antenna, levels

The lock check has nothing to compare in a clone outside the project's
folder, and says so. Every recorded figure equals run 37's: setup slack
+39.7 ps in func32 at the slow corner, hold slack +2.89 ps, 86.5 mW, static
IR drop 1.29%, 99.6% of lines and 99.1% of branches covered, 28 of 30 and
19 of 20 mutants caught.

Own scripts, equivalence and netlist run
========================================

The project's scripts gave ``7 passed, 0 open, 0 failed``. eqcheck proved
the routed netlist and the netlist that sign-off reads each equal to the
RTL with the three patches (two ``Verdict: EQUIVALENT (exit 0)`` lines).
The rate change on the routed netlist passed at both corners for seeds 1 to
3 (``NETLIST RATE CHANGE slow PASS`` and ``fast PASS``, three each).

``make ci`` in a second fresh clone of 58c903b gave ``6 passed, 0 failed``
in 466 s.
