.. ============================================================================
.. 24_root_eco.rst  NAND2 link clock root as an ECO
.. ============================================================================

==========================================
Run 24: NAND2 link clock root as an ECO
==========================================

The rate change on the routed netlist of release 1.2 failed its limit at the
root multiplexer output. Every 32 GT/s low phase was 0.493 ns at the slow
corner and 0.499 ns at the fast corner (runs 17 and 23), because the AND2,
OR2 and AO22 of the root each pass a rising edge sooner than a falling one,
and the skews of the three add. This run replaces the root by NAND2 stages
in pairs, as an ECO on the routed 1.2 database, and records three attempts
at matching the two edges. Each attempt ran ``eco/root_eco.tcl`` on a copy of
the 1.2 database with its own masters and places, and the stock flow's
extraction, in 15 to 30 s. The limit is still missed by 0.1 ps at the fast
corner, and the item stays in ``signoff/pending``.

Structure
=========

The gates, the merge and the test mux each become NAND2 cells.
``u_gate32`` and ``u_gate16`` gate the clocks with their enables, ``u_merge``
joins the two inverted gates into the selected clock, and ``u_func_gate``,
``u_scan_gate`` and ``u_test_mux`` form the test mux. lclk32 passes four
NAND2 stages from its tree root to the root output. The gates and the merge
keep the places of the AND2 and OR2 cells and therefore a width of at most
0.324 um. The AO22 gives way to the three test mux cells, which are the only
cells legalized, and fill is placed again around them. The unit testbench of
the root (``tests/run_clk_root.sh``) passes on the patched RTL, with a reset at
every sixteenth of the period after each of ten switches.

Two timers were found to disagree at the root. In func32 the gate enables are
held by case analysis, and one timer still took the slew of the enable arcs
at the gate outputs while the other did not, so the rising edge differed by
up to 1.7 ps. The SDF of the netlist run, written without case analysis,
took the same worst slews at every sizing tried, and gave lclk32 1.2 to
1.7 ps more for its rising edge than the timer with the enables held. The
enables never pass an edge, since each changes only while its clock is low,
so ``flow/scripts/write_sdf.tcl`` and the own check ``root_edges.tcl`` now cut
the enable and mode arcs of the root for the slews. The SDF sums then equal
the timer within 0.01 ps.

Attempts
========

Arrivals are those of lclk32 in func32, late at the slow corner and early at
the fast corner, from the own check ``root_edges.tcl`` on the routed and
extracted database, without the 5% derate that the netlist run leaves out
too. The netlist run annotates every delay at 0.1 ps, so its phases follow
from the SDF sums with each value rounded to that step, which
``eco/root_sdf_path.py`` gives, and which every run below confirmed. The
attempts are listed in the following table, with rise, fall and their
difference in ps, and the rounded difference of the run.

=========  ========================  =======================  ======================  ===========  ==========================
Attempt    Root                      Slow corner              Fast corner             Run's steps  Shortest phase, root
=========  ========================  =======================  ======================  ===========  ==========================
1.2        AND2, OR2, AO22           93.49, 105.09, -11.60    54.56, 56.00, -1.45     n/a          0.493 ns SS, 0.499 ns FF
1          all NAND2x1 SLVT          92.03, 92.81, -0.78      49.66, 49.59, +0.08     -0.7, +0.2   0.4993 ns SS, 0.4998 ns FF
2          matched by tables         96.68, 96.66, +0.02      51.60, 51.62, -0.02     +0.3, +0.1   0.4997 ns SS, 0.4999 ns FF
3          kept                      99.72, 99.72, +0.005     52.85, 52.79, +0.054    0.0, +0.1    0.5000 ns SS, 0.4999 ns FF
=========  ========================  =======================  ======================  ===========  ==========================

Attempt 1 takes the structure alone, with every stage a NAND2x1 SLVT and the
test mux cells where legalization put them. The pairs undo most of the skew,
from 11.6 to 0.8 ps at the slow corner, but the stages differ in load and
slew.

Attempt 2 matches drive strengths, loads and slews from the kit's tables.
``eco/root_sizing.tcl`` timed the root with each of 4,096 sets of masters on
the 1.2 database, the new nets estimated from placement, at each corner
(NAND2xp5, xp67, x1 and x2 in LVT and SLVT for the gates, the merge, the
function gate and the output stage), and ``eco/root_pick.py`` ranked them by
the larger difference of the two corners. The best set (NAND2x1 SLVT gates,
NAND2xp67 SLVT merge, NAND2x1 SLVT for the rest) came out of routing at
+0.02 and -0.02 ps. The timer holds it within 0.1 ps, but the run rounds
each of the ten delays of each edge to 0.1 ps, and the rounded sums differ by
0.3 ps at the slow corner and 0.1 ps at the fast corner.

Attempt 3 matches the routed sums at the run's step, under every other
limit. 606 variants were each routed, extracted and written as SDF at both
corners, as the following table shows.

================================================  ========  =====================================================
Variants                                          Count     Outcome
================================================  ========  =====================================================
NAND2x1 output stage, 218 sets of masters         218       the 60 best sets of attempt 2 that fit in place, and
                                                            sets one Vt or one size away from the best of them
NAND2x1 output stage, places of four sets         208       2 with equal rounded sums at both corners
Scan gate of one of those two                     18        12 keep the sums, sclk 1.2 ps earlier with NAND2x2
NAND2x2 output stage, eight sets in 12 places     96        2 with equal rounded sums, both of one set
NAND2x2 output stage, neighbours and places       50        1 more place of that set
Scan gate of the best NAND2x2 set                 10        keep the sums
Places of the attempt 2 neighbour kept            6         see below
================================================  ========  =====================================================

The two NAND2x1 sets with equal sums (phases of 0.5000 ns at both corners
from three random starts) put the link tree's insertion at 351.4 ps in
func32 and 352.3 ps in func16 at the slow corner, over the specification's
350 ps. The NAND2x2 output stage brought the insertion to 345 ps, and its set
with equal sums had a timer difference of -0.21 ps at the slow corner. That
set failed sign-off hold in shift at the fast corner, by 1.16 ps on
``emu_s2m_dat_data[51]`` with a NAND2x2 scan gate, where the input budget's
reference register moved 2.7 ps earlier, and by 0.82 ps on ``scan_in[4]`` to
``u_rdata_buf/near_line[30]`` with a NAND2x1 one. Its run from seed 3 at the
fast corner also reported a hold miss of 1.1 ps on the second stage of the
lclk32 reset synchronizer, 30 ns after a link reset.

The set kept has NAND2x1 LVT gates, a NAND2xp67 SLVT merge, NAND2x1 SLVT
function gate and output stage, and a NAND2x2 SLVT scan gate. It is the
attempt 2 set with LVT gates, which routing left at -0.04 and +0.07 ps, with
the test mux cells two sites left of the AO22. Its figures are given in the
following table.

=========================================  ==================  ==================
Figure                                     Slow corner         Fast corner
=========================================  ==================  ==================
Root output, rise less fall, timer         +0.005 ps           +0.054 ps
Root output, rise less fall, SDF           -0.002 ps           +0.061 ps
Run's rounded difference                   0.0 ps              +0.1 ps
Shortest phase at the root, seeds 1 to 3   0.5000 ns           0.4999 ns (high)
``tx_flit[0]`` CLK, rise less fall         -8.77 ps            -6.03 ps
``r0_flit[0]`` CLK, rise less fall         -6.48 ps            -4.84 ps
Link tree insertion, func32                347.4 ps            224.0 ps
=========================================  ==================  ==================

The register pins had -22.59 and -20.24 ps at the slow corner and -7.67 and
-6.49 ps at the fast corner before the ECO. Sign-off's worst hold slack is
+0.28 ps, in shift at the fast corner.

Register pins
=============

The 0.5 ns limit applies at the root output. The tree's buffers behind it
are not matched, so the phases at the register clock pins stay below half
the period. The netlist run holds the phases next to a stop, a switch or a
reset there to the shortest steady phase at the same pin. The steady phases
at the host port register clock pins before and after the ECO are given in
the following table (seed 1).

==================  ===========  ===========  ===========  ===========
Pin                 1.2, slow    ECO, slow    1.2, fast    ECO, fast
==================  ===========  ===========  ===========  ===========
``tx_flit[0]`` CLK  0.482 ns     0.4914 ns    0.493 ns     0.4942 ns
``r0_flit[0]`` CLK  0.485 ns     0.4936 ns    0.494 ns     0.4953 ns
==================  ===========  ===========  ===========  ===========

Checks of the checks
====================

The own check ``root_edges.tcl`` fails on the 1.2 database with -11.602 ps at
the slow corner and -1.448 ps at the fast corner. The register pin check of
the netlist bench failed on a bad input: with ``+cut_restart=2`` the first
high phase at the root after the second enable of lclk16 is cut to 200 ps,
and the run (on the attempt 3 set with the NAND2x1 output stage) reports

::

   CLOCK FAIL root at 723.054 ns: high phase of 0.2000 ns
   CLOCK FAIL r0_valid at 11050.300 ns: phase of 0.2093 ns next to a stop at
   723.256 ns, under the shortest steady phase of 0.4907 ns

What stays open
===============

The phase limit is missed by 0.1 ps at the fast corner. With a source of
exactly 50% duty the limit holds only where both edges pass the root in the
same time to the run's step, and no variant tried met that at both corners
together with the link tree's insertion and shift hold. The match has no
margin where it is met: a source that is not exactly 50%, another routing of
the root nets or a simulator with another time step moves the phases by a
fraction of a picosecond. Shift hold is +0.28 ps at its worst, against
+1.0 ps in release 1.2. The hold miss of the reset synchronizer in one run
of the NAND2x2 set was not traced further, since that set was not kept.
