.. ============================================================================
.. 26_match_eco.rst  Matched root and tree ECO on the root ECO database
.. ============================================================================

==========================================================
Run 26: matched root and tree ECO on the root ECO database
==========================================================

Release 1.3 missed the rate change on the routed netlist by one 0.1 ps step
at the fast corner (run 25). Run 24 had found root sets whose rounded edge
sums agree at both corners, and set them aside because the link tree's
insertion came to 351.4 ps in func32 and 352.3 ps in func16 at the slow
corner, and because a related set missed shift hold at the fast corner.
This run keeps such a set and fixes the tree and the hold at their own
causes, as a second ECO (``eco/match_eco.tcl`` with ``eco/match_cells.tcl``)
on a copy of the routed 1.3 database. Each candidate was routed, extracted
and measured in 13 to 19 s of ECO and about 4 minutes of timing, SDF and
tree report. Eight candidates were routed, each from the report named below:
the three matched root sets of run 24 alone, three tree changes on the set
kept, that set with the root output net left as it was, and the last with
hold buffers.

Root
====

The set kept is the NAND2x1 output stage set of run 24 with NAND2xp67 LVT
gates, a NAND2xp5 SLVT merge, a NAND2xp5 LVT function gate eight sites left
of the output stage, and a NAND2x2 SLVT scan gate two sites left of its 1.3
place. Replayed on the 1.3 database with every root net routed again, it
gave run 24's SDF sums exactly (103.529 and 103.616 ps at the slow corner,
54.168 and 54.240 ps at the fast corner), as did the two other sets tried
for reference. The output stage keeps its master and place in the final
script, so the root output net and the tree input that it drives keep their
1.3 wires. The sums then moved by up to 0.03 ps and still round equal, as
the following table shows (ps, late at the slow corner and early at the
fast corner, without derates).

===================================  ======================  ======================
Figure                               Slow corner             Fast corner
===================================  ======================  ======================
Timer, rise less fall (root_edges)   -0.086                  -0.066
SDF sums, rise and fall              103.559, 103.637        54.183, 54.251
Rounded SDF sums, rise and fall      103.6, 103.6            54.2, 54.2
Release 1.3, rounded difference      0.0                     +0.1
===================================  ======================  ======================

Link tree
=========

Every link clock pin passes ``clkbuf_0__022093_`` below the root. It is a
BUFx24 SLVT, the kit's largest and fastest buffer, and its input pin is the
root's load, so it stays. Below it, ``clkbuf_2_0__f__022093_`` (BUFx24 SLVT)
drives 11,430 sinks in six branches and ``clkbuf_2_1__f__022093_`` (BUFx12f
SLVT) the other 5,037. The matched root adds 4.0 ps to every pin in func32
and 6.8 ps in func16, and the latest pins are those of the retry buffer's
a, w1 and w2 stages, behind three ICGx1 clock gates on one branch
(``clkbuf_leaf_1__022093_``).

The timer on the 1.3 database and parasitics, with cells swapped in the
session, gave the latest of the 30 latest pins of each branch as follows.
A larger leaf buffer on that branch was slower (BUFx24 +6.5 ps, BUFx16f
+1.8 ps), because its input loads the branch above. ICGx2 on the three
retry gates took the branch 6.1 ps earlier, and BUFx16f in place of the
BUFx24 over 11,430 sinks took its branches 1.9 ps earlier. Both changes
went into the candidates below, with the following results at the slow
corner.

=============================  ==============  =============  =====  ====================
Candidate                      func32 (ps)     func16 (ps)    Skew   Shift hold, FF
=============================  ==============  =============  =====  ====================
Release 1.3                    347.4           345.5          68.2   +0.28 ps (sign-off)
Matched root alone             351.4           352.3          68.2   +2.1 ps (flow timer)
Root, ICGx2                    345.3           346.2          62.1   +1.3 ps (flow timer)
Root, BUFx16f, ICGx2 on w1/w2  345.3           346.2          62.1   +1.4 ps (flow timer)
Root, BUFx16f, ICGx2           345.2           346.1          61.9   -0.95 ps (sign-off)
Same, with hold buffers        345.2           346.1          61.9   +2.07 ps (sign-off)
=============================  ==============  =============  =====  ====================

The latest pin of each first-level branch in func32 at the slow corner is
given in the following table (ps).

===========================  ======  ===========  ============  ===========
Branch                       Sinks   Release 1.3  Root alone    Release 1.4
===========================  ======  ===========  ============  ===========
``clkbuf_leaf_1__022093_``   1,560   347.4        351.4         345.2
``clkbuf_3_0__f__022093_``   2,793   341.2        345.2         343.6
``clkbuf_leaf_5__022093_``   5,037   338.7        342.8         342.8
``clkbuf_leaf_2__022093_``   2,146   337.5        341.6         341.4
``clkbuf_leaf_3__022093_``   2,093   336.8        340.9         339.3
``clkbuf_leaf_4__022093_``   1,669   337.0        341.1         339.3
``clkbuf_leaf_0__022093_``   1,169   332.6        336.6         336.7
===========================  ======  ===========  ============  ===========

The tree changes do not move every sink together. Routed, BUFx16f took four
of its six branches 1.6 to 1.8 ps earlier and left the other two as they
were, and the ICGx2 gates took the retry branch 6.2 ps earlier. Skew
therefore fell from 68.2 to 61.9 ps. The difference between the rates at
the host port registers went from 1.9 to 0.9 ps at the slow corner, which
comes from the root set and not from the tree, since both rates share it.
The insertion is back under release 1.3's in func32 (345.2 against
347.4 ps) but not in func16 (346.1 against 345.5 ps). Both are under
347.4 ps.

Hold
====

Sign-off's slack check on the candidate without hold buffers failed in
shift at the fast corner on three endpoints, and two more stood under
+1.2 ps, all on input ports whose budgets count from the mean sclk arrival:

::

   fail hold/shift/FF: -0.000951 ns (at least 0), lnk_rx_flit[31] to u_lnk_rx/r0_flit[31]$_DFF_P_/D;
        3 of 62570 endpoints miss, by 0.001099 ns in all

=================================================  ========  ==================
Endpoint                                           Slack     Setup slack, worst
=================================================  ========  ==================
``u_lnk_rx/r0_flit[31]`` D                         -0.95 ps  +408 ps (func32)
``u_rdata_buf/near_line[30]`` SI                   -0.08 ps  +397 ps (func32)
``u_lnk_rx/r0_flit[72]`` D                         -0.07 ps  +412 ps (func32)
``u_emu_s2m/g_slot[2].slot_word[51]`` D            +0.92 ps  +1,785 ps
``u_emu_s2m/g_slot[0].slot_word[51]`` D            +1.14 ps  +1,785 ps
=================================================  ========  ==================

A BUFx2 RVT buffer in front of each of the five pins (``match_hold_1`` to
``match_hold_5``) is on the data path only. Sign-off's worst hold slack is
then +2.07 ps, on ``emu_s2m_dat_data[51]`` to
``u_emu_s2m/g_slot[3].slot_word[51]`` in shift at the fast corner, and
+3.5 ps in func32 and func16.

The host port budgets move with the tree. Their worst sign-off slacks
before and after the ECO are given in the following table (ps).

=====================  ====================  ====================
Paths, mode, corner    Release 1.3           Release 1.4
=====================  ====================  ====================
lnk_rx setup, func32   +207.3                +208.5
lnk_tx setup, func32   +128.3                +126.3
lnk_rx hold, func32    +7.5 (FF)             +9.3 (FF)
lnk_tx hold, func32    +57.9 (FF)            +56.7 (FF)
lnk_rx setup, func16   +826.5                +826.8
lnk_tx setup, func16   +748.3                +746.3
lnk_rx hold, shift     +0.4 (FF)             +2.5 (FF)
=====================  ====================  ====================

Setup slacks are at the slow corner.

Netlist rate change
===================

``make netlist-rate-change`` on the ECO database passed at both corners from
seeds 1 to 3. Every phase at the root output is 0.5000 ns, against a
shortest high phase of 0.4999 ns at the fast corner in release 1.3. The
steady phases at the host port register clock pins are given in the
following table (seed 1).

==================  ===========  ===========  ===========  ===========
Pin                 1.3, slow    1.4, slow    1.3, fast    1.4, fast
==================  ===========  ===========  ===========  ===========
Root output         0.5000 ns    0.5000 ns    0.4999 ns    0.5000 ns
``tx_flit[0]`` CLK  0.4914 ns    0.4930 ns    0.4942 ns    0.4943 ns
``r0_flit[0]`` CLK  0.4936 ns    0.4935 ns    0.4953 ns    0.4953 ns
==================  ===========  ===========  ===========  ===========

The fast run from seed 3 first failed on a timing check, as one run of
run 24 did:

::

   ERROR fast 1 unwaived timing check violations, first: $hold on
         u_clk_root/u_rst32_sync/sync$_DFF_PN0_ at 3309.713 ns, short by 1.1 ps

The check is the removal check of the lclk32 reset synchronizer's second
stage. ``rst_lnk_n`` rose there 21.2 ps after a clock edge, against the
SDF's removal limit of 22.3 ps. The kit's Verilog models write removal as
``$hold (posedge CLK, posedge RESETN)``, so the bench's waiver for that stage
(recovery and removal) did not apply. The reset port is asynchronous, so
such a release can occur on silicon, but it cannot change the stage: at
that edge its D input is the first stage's old output, 0, which is also
its reset value, so either outcome leaves it at 0. ``tb/netlist/cell_models.py`` now writes
those checks as ``$removal`` with the same arguments. Annotation counts
stayed at 852,784 timing checks, and the same run then reported the event
as a waived ``$removal`` on ``*/sync$*`` and passed.

Sign-off
========

The whole sign-off run of ``cxlsa_match`` with ``--record``, on commit
a175d0a with the views of this database, ended in SIGNOFF PASS and wrote
its figures to ``runs/signoff.csv``:

::

   PASS  frozen       6 of 6 items passed, 187 s
           note: placement: frozen.except allows 4 changes
   PASS  slack        63 of 63 items passed
   SIGNOFF PASS cxlsa_match: 30 passed; not applicable: antenna, levels, faults, record

The frozen table against the 1.3 DEF counted 5 cells added, 8 resized, 4
moved and 33 nets routed again. The placement check refuses an ``except``
name that matches no move, so only the four moved cells are listed there,
and the configuration's comment names the others. The project's five
scripts passed on this database. The main figures are given in the
following table.

===============================  ======================  ======================
Figure                           Release 1.3             Release 1.4
===============================  ======================  ======================
Setup slack, func32, SS          +37.6 ps                +37.5 ps
Setup slack, func16, SS          +320.9 ps               +320.8 ps
Setup slack, shift, SS           +637.0 ps               +637.1 ps
Hold slack, worst                +0.28 ps (shift, FF)    +2.07 ps (shift, FF)
Hold slack, func32 and func16    +2.8 ps (FF)            +3.5 ps (FF)
Static IR drop                   1.29% (9.0 mV)          1.29% (9.0 mV)
Power at the workload, TT        86.4 mW                 86.4 mW
Placed cells                     56,542                  56,547
Mutants, all and control         28 of 30, 19 of 20      28 of 30, 19 of 20
===============================  ======================  ======================

Surviving mutant
================

The mutant that sets the test enable of the prefetch line 3 clock gate to 0
still survives the bench. The interface specification (section 2.5) now
states that every gated clock follows its clock while ``test_mode`` and
``scan_en`` are high. A check of that rule in the bench was written and
caught the mutant (a BENCH FAIL naming ``u_rdata_buf.g_pf[3].u_gate``), but
it watched the 72 clock gates from inside the design, which the sign-off
design check refuses (``bench/inside``), so it was not kept. At the ports the
rule shows only through the scan chains, which the RTL does not have, and on
the final netlist ``scan_en`` shifts every flop. The scan shift script tests
the rule on the netlist instead: with that gate's test enable tied low
(``tests/faults/tie_gate_test_enable.py``), chains 0 to 5 never return their
input, and the [[fault]] entry ``prefetch_gate_test_enable_low`` of the 1.2
configuration passed in a faults-only sign-off run.

What stays open
===============

The mutant above survives. The match has no margin. The rounded sums agree at both corners and the
timer puts the edges 0.086 and 0.066 ps apart, but a source that is not
exactly 50% duty, another routing of the root nets or a simulator with
another time step moves the phases by a fraction of a picosecond. The
insertion in func16 is 0.6 ps over release 1.3's. The tree changes moved
the branches unequally, so skew changed. The sign-off run of this database
from a fresh clone is recorded in run 27.
