.. ============================================================================
.. 13_route_capacity.rst  Global route overflow at the retry macro corners
.. ============================================================================

========================================================
Run 13: global route overflow at the retry macro corners
========================================================

Every layout so far ended global routing with a few edges one track over
capacity, and run 07 with 19 after repair. The trials of this run went from
the floorplan through global routing with the flow of run 12, the modes read
again before each repair (commit 410ebfe) and one change each.

Cause
=====

The overflowed edges came back at the same places in every trial: at both
vertical edges of the fourth retry macro (x 87.2 and 103.2 um) between
y 88.9 and 103.2 um, and at x 265.6 um just below the notch, left of the
first write-data macro. The route guides of the nets there showed M6 wires
crossing the retry macro row, for example:

::

   _025644_   99.18 102.60 115.14 103.17 M6
   net2729   101.46 102.60 104.31 103.17 M6

The gcell row at y 102.6 to 103.17 um has a core M6 strap at y 103.11 um and
the M6 pads of the M5 to M8 stacks under the M8 strap at y 101.6 to 102.8 um.
Over the macros the macro grid's M5 straps stand every 2.7 um, each with a
six-row stack, so an M6 edge there kept one or two tracks. The other edges
were on M2 and M3 at the macro corners and under the notch, where cell area
in 8 um windows reached 64 to 70%, against 31% over all windows with cells.

Trials
======

The trials are given in the following table, with the edges over capacity
before repair, the edges over the adjusted capacity after it (all with free
tracks), and the hold cells.

==================================================  ======  =====  ==========
Change from run 12                                  Before  After  Hold cells
==================================================  ======  =====  ==========
None (run 12)                                       2       4      2,344
Macro grid M5 to M8 stacks cut to 2 rows            1       3      1,628
Soft placement blockages at the channel mouths      2       5      2,615
and at the notch corner, 2 rows
Placement density 0.56 and 2 rows                   1       1      1,989
Density 0.56, 2 rows and the soft blockages         1       2      1,959
Density 0.56, 2 rows, 2.16 um row halo at macros    2       n/r    n/r
==================================================  ======  =====  ==========

n/r: not run to the end. Partial blockages at 50% density under the notch and
below the retry row were refused by detailed placement, since taps and edge
cells lay under them. The flow keeps the 0.56 density and the two-row stacks
(commit 757223d), the best of the trials.

Open
====

The trials kept one to two edges over after repair, with free tracks under
them, at the corners of the fourth retry macro. The two-row stacks were later
taken back for their drop (run 14), and on the release layout the
incremental update after repair stopped its rip-up after three rounds, so
that layout ends global routing with more edges over than these trials
(run 15). Detailed routing has cleared every such edge with no violation so
far. Next would be a wider channel between the third and fourth retry
macros, or the core's M6 straps lifted over the macros within the drop
budget, and an incremental update that finishes its rip-up.
