.. ============================================================================
.. 08_signoff.rst  Full sign-off of the run 07 layout
.. ============================================================================

===============================
Run 08: full sign-off of run 07
===============================

The full sign-off command ran on the layout of run 07 with the committed
configuration at c0a5216, in func32, func16 and shift at the slow, typical
and fast corners, and recorded its main figures in ``runs/signoff.csv``. It
took 3,488 s. An earlier full run on the layout of commit c975c33 had failed
four checks, each fixed before this run.

.. code-block:: text

   FAIL  electrical   slew/func32/SS: 10 pins over; worst scan_en_tree_0_143_buf/A 0.335 ns (at most 0.32)
   FAIL  drc          rule/M6.W.2: 502 of 'Max. vertical width of M6 : 640nm'
   FAIL  exceptions   1 of 40 exceptions match no path in any mode: set_max_delay at flow/sdc/functional.sdc:72
   FAIL  record       (no runs/signoff.csv yet)

The slew misses came from repair shrinking the scan_en tree and the clock
gates' test-enable nets while scan_en was held constant in every mode; shift
now leaves it free (run 07). The M6 markers were the landing pads of the M5 to
M8 supply via stacks, as tall as the 1.2 um M8 straps; the stacks are now cut
to six rows (0.45 um pads). The unmatched bound ran from ``rst_lnk_n`` to
``lnk_tx_valid`` and ``lnk_ll_up``, which the reset reaches only through its
synchronizer's asynchronous clear; it was removed.

This run ended as follows.

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       27 of 27 items passed
   figures: setup_slack_ns=0.10117 hold_slack_ns=0.011362 power_mw=86.532 ...
   SIGNOFF PASS cxlsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures before and after are compared in the following table.

================  =====================  =====================
Figure            Layout of c975c33      Run 07
================  =====================  =====================
Setup slack       +111.2 ps              +101.2 ps
Hold slack        +0.5 ps                +11.4 ps
Slew misses       10 pins in each mode   0
DRC markers       502                    0
IR drop           0.93%                  1.28%
Verdict           SIGNOFF FAIL           SIGNOFF PASS
================  =====================  =====================

The IR drop rose with the smaller via stacks and stays under the 2% limit.
The project's own scripts passed on the same database (4 passed, 0 failed).
Not checked in this run: ``make signoff`` as one command from a clean checkout.
