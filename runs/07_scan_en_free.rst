.. ============================================================================
.. 07_scan_en_free.rst  Final layout with scan_en free in shift
.. ============================================================================

===============================================
Run 07: final layout with scan_en free in shift
===============================================

The shift constraints leave ``scan_en`` free again, so that its buffer tree
and the clock gates' test enables are timed and repaired in shift. The
resets in shift also carry the tester's input delay now, under a bound of
one sclk period. ``make final`` rebuilt the block from the committed files
in 922 s. The die is unchanged at 352.08 x 176.04 um.

Repair after the tree added 3,686 hold cells and repair on global routes
2,444. Global routing overflowed on 4 edges before repair and 19 after it,
by one or two tracks, and detailed routing finished with no violation. The
ECO took the routed hold slack from +3.3 ps to +11.9 ps in one round, with
setup at +96.5 ps.

The per-mode sessions on the final database gave the following slack in
ps, with TNS 0 in every mode and corner.

=========  ===========  ===========  ===========  ===========
Mode       Setup, slow  Setup, fast  Hold, slow   Hold, fast
=========  ===========  ===========  ===========  ===========
func32     +96.6        +329.5       +37.1        +11.9
func16     +306.0       +371.6       +37.1        +11.9
shift      +631.4       +763.5       +31.3        +11.9
=========  ===========  ===========  ===========  ===========

The block has 60,896 placed cells without taps and 67,787 with the 6,891
taps, and 14 macros. SLVT cells are 3.4% of the cells.

The link tree measured 335.1 ps at most with 33.6 ps of skew at the slow
corner and 224.5 ps with 26.9 ps at the fast corner (tree script, func32;
func16 within 1 ps). The own scripts passed (4 of 4), with 0.9 ps between the modes at the
host port registers. Sign-off with electrical and slack alone passed both
(setup +101.2 ps, hold +11.4 ps, worst slew 0.292 ns against 0.32 ns).
Placement, grid, macros and routing passed on run 06's database. Clocks,
sdc, constrained and exceptions were not run on this database.
