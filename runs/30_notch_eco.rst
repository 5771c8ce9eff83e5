.. ============================================================================
.. 30_notch_eco.rst  Notch clearance and scan pin buffer ECO
.. ============================================================================

===================================================
Run 30: notch clearance and scan pin buffer ECO
===================================================

Run 28 left two items open on the release 1.4 layout. The VSS grid reached
0.117 um over the notch's lower edge (81 shapes), and the timing models were
up to 7.8 ps optimistic in hold at ``scan_in[2]`` to ``scan_in[11]`` and
``scan_en``, whose nets ran up to 117 um from the pin to the first cell.
Both causes are in the layout. This run fixes them by a third ECO on a copy
of the matched database, so that the root, the link tree and every placed
cell stay as signed off in release 1.4.

ECO
===

``eco/notch_eco.tcl`` with ``eco/notch_cells.tcl`` runs inside the stock
flow's settings (``make notch``, flow variant ``notch``). It first cuts
every supply shape back to 0.20 um from the notch's lower and left edges,
which is where the notch's own keep-out starts. A shape that would pass the
notch corner, or lose its width, stops the ECO, and so does a cut strap that
no longer lands on a via of its own net. On this layout the cut touched
only VSS:

* The M6 strap at y = 87.849 to 88.137 um now ends at x = 175.84 um, 0.20 um
  short of the notch's left edge. Its part over the notch, with the 16 V5
  via arrays under it (32 cuts), is removed.
* The 16 M5 straps from x = 179.52 to 347.04 um now end at y = 87.82 um,
  and each still lands on VSS vias below.

Then each of the 11 ports gets a BUFx4f RVT buffer, legalized with every
other cell locked, and its loads move to the buffer output. The ``scan_en``
tree's first buffers are held cells, so they are freed for the move of
their input pin and held again. The buffers stand 0.8 um from their pins,
except ``scan_in[8]`` to ``scan_in[11]`` (1.5, 2.9, 4.8 and 6.9 um): those
pins lie beside the read-data SRAM at the left edge, whose nearest rows are
under it. Only the 11 port nets lose their wires. Detailed routing ended
with one violation after its first pass and none after the second, with no
antenna fault, in about a minute. The flow then placed fill, extracted the
block and wrote the GDS, and the block was timed in every mode and corner.

What changed
============

``eco/untouched.py`` compares the routed DEF with the matched one.

::

   FIGURE cells_removed 0 0 PASS
   FIGURE cells_changed 0 0 PASS
   INFO 11 cells added
   FIGURE clock_nets_changed 0 0 PASS of 1008
   FIGURE held_cell_nets_changed 0 0 PASS
   INFO 11 nets added, 11 nets changed, 0 listed nets unchanged
   INFO 0 nets changed beyond the listed ones
   INFO supply nets changed: VSS

The same script on the matched ECO against the root ECO fails on the nine
root and tree cells that changed there and on 13 clock nets, as it should.
The wires of the clock nets did not change, but their extraction did
slightly, because the scan input wires run elsewhere now: the extracted
capacitance of 2,701 nets moved, by at most 2.0 fF beyond the 11 port nets
(0.5 fF on one clock tree leaf net).

``make eco-equivalence`` proves the new netlist equal to the matched one
register by register, with no input held (EQUIVALENT, exit 0, in seconds).
With one pin buffer made an inverter in a copy, it ended NOT-EQUIVALENT on
the register behind that pin.

Sign-off of the new database as ``cxlsa_notch`` (``signoff run --record``)
ended in SIGNOFF PASS with 30 checks passed. Its frozen check found no
change of ports, pins, pin order, outline or placement against the matched
DEF. The main figures against release 1.4's are given in the following
table (ps, sign-off timer).

================================  ===================  ===================
Figure                            Release 1.4 (match)  Notch ECO
================================  ===================  ===================
Setup, func32, SS                 +37.5                +37.5
Hold, worst, shift FF             +2.07                +2.65
Static IR drop, VDD               1.29% (9.0 mV)       1.29% (9.0 mV)
Static IR drop, VSS               1.10% (7.7 mV)       1.10% (7.7 mV)
Cell area                         10,860.9 um2         10,862.2 um2
Wire length                       669,390 um           669,404 um
================================  ===================  ===================

The worst hold end, ``emu_s2m_dat_data[51]``, counts its budget from a link
tree register that shift mode reaches through the sclk chain along the left
edge, beside the new buffers, so a change in that chain's extraction is the
likely cause of the 0.6 ps. It was not traced further. In the router's timer
only the shift hold at the slow corner moved by more than 0.1 ps (+9.0 to
+8.5 ps).

The project's seven scripts all passed on the new database (``make own``).
The clock figures that moved are given in the following table (ps); the
others, the chain lengths and the fast corner's root edge difference are
those of release 1.4.

==========================================  ===================  ============
Figure                                      Release 1.4 (match)  Notch ECO
==========================================  ===================  ============
Link tree earliest, func32 and func16, SS   283.3, 284.2         283.2, 284.1
eclk skew, SS                               48.6                 48.5
Link tree latest, func16, FF                222.4                222.3
Link tree earliest, func16, FF              175.1                175.0
lclk32 rise less fall at the root, SS       -0.086               -0.087
==========================================  ===================  ============

Views
=====

The hand-off views were written again from the new database. The model
check (``timing_models.py``) now passes at every port, mode and corner:
the worst optimism is 0.62 ps at ``scan_in[1]``, shift, slow corner, which
has no buffer and is within the 1.0 ps bound. The buffered ports are 1.3 to
1.7 ps pessimistic in hold, against up to 7.8 ps optimistic before.

=================================  ============================  ============================
Ports                              Release 1.5 views             Notch ECO views
=================================  ============================  ============================
``scan_in[2..11]``, ``scan_en``    hold 1.0 to 7.8 optimistic    hold 0.0 to 1.7 pessimistic
Scan group, setup                  14.4 pessimistic at worst     10.4 pessimistic at worst
Scan group, hold                   7.8 optimistic at worst       0.62 optimistic at worst
=================================  ============================  ============================

Every model's clock latency lies within 2.4 ps of the block's register
arrivals, against the new bound of 6 ps (integration notes, section 2.5).

The abstract check passes: no shape of the GDS lies in the notch on any
layer or datatype, and the LEF's obstructions are clipped to the L again.
The least clearance of the block's drawing from each notch edge, now printed
by the check, is in the integration notes, section 2.6. The pins of the two
flit buses end on the edges, and a few signal wires near them come within
0.05 to 0.06 um of the lower edge on M3 to M5.

The lower edge around the M6 strap before and after the ECO is shown in
``doc/notch_edge_before.png`` and ``doc/notch_edge_after.png``.

Not checked
===========

* The ECO leaves the floorplan's keep-out as it was, so a new layout would
  again draw grid metal in the notch unless the keep-out starts at the
  notch line, as the comment in the floorplan's notch script says.
* ``scan_in[0]``, ``scan_in[1]`` and ``scan_in[12]`` to ``scan_in[15]`` have
  no pin buffer. Their model figures are within the bound (0.62 ps at
  worst), so they were not buffered.
* The byte-for-byte rebuild of the release 1.2, 1.3 and 1.4 databases is
  judged by the release run, against this work tree.
