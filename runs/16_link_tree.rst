.. ============================================================================
.. 16_link_tree.rst  Hand-off views and link tree per rate
.. ============================================================================

=============================================
Run 16: hand-off views and link tree per rate
=============================================

``make views``, ``make tree-report`` and ``make picture`` ran with ``-j3`` on a
copy of the routed block that ``make final`` built from commit f7f0e2e, whose
layout is that of run 07. Starting with no views and no timing reports, the
three targets took 416 s together. No layout step ran again. The flow only
merged the GDS once more at each ``make final``.

The views were incomplete before. The Liberty models came from the func32
constraints alone at the slow and fast corners, the mode SDCs were copied
unchecked, and the PCS pin order was the pin script's output from the
floorplan. The Makefile now writes a model for each mode at the slow, typical
and fast corners in a session of its own, checks that the model saw no
driving cell, and checks each mode's written SDC by reading it alone from an
empty folder. The PCS pin order is read from the routed block, and the
committed copy is held to it by the sign-off rebuilt check. The layout
picture now shows the cells coloured by unit.

The tree report gave the following lines, the same figures as run 07.

.. code-block:: text

   Corner  Mode    Clock pins  Insertion  Earliest  Skew  Within limits
   slow    func32  16,467      335.1      301.5     33.6  yes
   slow    func16  16,467      335.9      302.3     33.6  yes
   fast    func32  16,467      224.5      197.6     26.9  yes
   fast    func16  16,467      224.7      197.8     26.9  yes

   Corner  Registers  Count  Mean func32  Mean func16  Difference  Worst register
   slow    all        1,056  321.6        322.5        -0.9        0.9 (yes)
   fast    all        1,056  209.0        209.1        -0.2        0.2 (yes)

The views before and after are compared in the following table.

===================  ================================  ================================
Item                 Before                            After
===================  ================================  ================================
Liberty models       func32 at slow and fast           3 modes at slow, typical, fast
Driving cell check   none                              none left in 9 of 9 sessions
SDC check            none                              no source line, read-back equal
PCS pin order        pin script at the floorplan       routed block, 1,067 pins
Link tree report     none                              4 sessions, func32 and func16
Layout picture       macros and clock nets, 214 kB     cells by unit, pin rows, 196 kB
===================  ================================  ================================

The read-back slacks equalled the mode sessions' in every mode (func32
+96.6 ps, func16 +306.0 ps and shift +631.4 ps of setup at the slow corner).
``signoff run signoff/cxlsa.toml --only rebuilt`` passed (1 of 1 items).

Each check was seen to fail once on a bad input. The SDC check stopped on the
mode's source file (``source flow/sdc/common.sdc``) and on a written SDC
without its setup uncertainty, whose read-back gave +103.1 ps. The driving
cell check stopped a session with ``set_driving_cell`` left on. The pin order
generator stopped with FLW-0972 on a copy of the block with
``lnk_tx_flit[5]`` moved to the left edge. The tree report stopped on a
missing table, a cut line, a table without host port registers and an
arrival of ``nan``.

The scan chains were traced from ``scan_in`` to ``scan_out`` through the
routed netlist with the trace of the project's scan shift script. All 16
chains were whole and held 20,139 scan flops. Chain 15 (1,801 flops) inverts.

Not checked: the Liberty models against flat timing at a chip level, the SDC
read-back at the fast and typical corners, and the LEF abstract by any
sign-off check. The timer warned in every model session that it leaves out
exceptions with ``-through`` or ``-to``. The whole sign-off was not run.

Release layout
==============

``make tree-report`` on the layout of release 1.0 (run 15, commit c9cd54c)
gave the following lines. The earliest pins are SRAM clock pins, which the
schedule puts ahead of their launching registers.

.. code-block:: text

   Corner  Mode    Clock pins  Insertion  Earliest  Skew  Within limits
   slow    func32  16,467      323.2      249.7     73.5  yes
   slow    func16  16,467      323.4      250.0     73.4  yes
   fast    func32  16,467      210.9      164.1     46.8  yes
   fast    func16  16,467      210.8      164.0     46.8  yes

   Corner  Registers  Count  Mean func32  Mean func16  Difference  Worst register
   slow    all        1,056  303.4        303.6        -0.2        0.2 (yes)
   fast    all        1,056  198.5        198.4        +0.1        0.1 (yes)

The first release candidate (run 14) had measured 82.4 ps of skew at the slow
corner here, over the limit, before each SRAM clock was held within 70 ps of
the latest pin of its tree.
