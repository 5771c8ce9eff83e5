.. ============================================================================
.. 37_regs_eco.rst  Register reset copies on the link ECO's routed block
.. ============================================================================

=====================================================
Run 37: register reset copies on the link ECO's block
=====================================================

A LINK_CTRL write raised during a short link reset still took effect after
it on release 1.7. The register port saw a link or eclk reset only through a
two-flop rclk synchronizer. A reset that ended before the first rclk edge
that sampled ``cfg_req`` let the port raise the request with its copy still
low, the link side, already out of reset and armed, performed it, and the
port then answered it from the late copy as in reset. The release 1.7
``lnk_armed`` flag covered only a request that reached the link side before
its reset ended. The layout was signed off, so the repair went in as one ECO
on the handed-over database.

Repair and tests
================

``eco/regs_reset.patch``, applied after the root and link patches, makes
each copy an ``rst_sync`` on rclk, set at once by the domain's reset and
released through two rclk flops. The port state follows a one-flop sample of
the copy (``lnk_rst_seen``, ``emu_rst_seen``), and the request flop, the only
one that takes the copy itself, is held low while the copy is high. No
request is therefore raised while a reset is asserted or has just ended,
and one that a reset meets is withdrawn at once. A copy that rises just
ahead of an rclk edge can be seen by the request flop and missed by the
sample, or the other way round, and either way the request ends with a zero
answer and is never performed after the reset. The eclk copy has the same
structure for EMU_STATUS.

Two runs were added to the testbench, written from the specification and
the defect report by someone other than the RTL's author.

=======================  ====================================  ===================  ==============
Run                      Sweep                                 Release 1.7          Repaired
=======================  ====================================  ===================  ==============
``ctrl_write_in_reset``  49 link resets of 8 to 20 ns, seven   write took effect    lost after
                         phases against rclk, 36 ending        after 10 resets      all 49
                         before the first sampling edge
``emu_read_in_reset``    35 emulator resets of 16 to 28 ns,    0 read after all 35  0 read after
                         five phases, ``viral_rx`` set                              all 35
=======================  ====================================  ===================  ==============

The failure message on release 1.7 was:

::

   BENCH FAIL at 24287.500 ns: ctrl_write_in_reset: a LINK_CTRL write raised
   during a link reset took effect after 10 of 49 resets (10 of the 36 that
   ended before the first sampling rclk edge)

``emu_read_in_reset`` passes on release 1.7 as well. An emulator reset of
legal length (16 ns and more) always outlasts the old copy's delay, so the
window of the link case cannot open on the eclk side. The run guards the
repaired structure only. It was seen failing on a scratch copy of the
repaired RTL whose port answers an EMU_STATUS read with the eclk sample
even after it has seen the reset copy high (35 of 35 resets, simulator). With the patch all twelve bench entries pass in the
simulator and in sign-off's bench.

ECO
===

The first try ran the link ECO's script on the link ECO's database with a
new synthesis of the patched RTL. The netlist update gave up on eleven nets
and rebuilt the receive CRC check again:

::

   The solver proved 4868 nets equal and gave up on 11.
   Of 64351 cells 1051 go and 1355 come
   3056 routed nets lost their wires, because their pins changed.
   Modes after the netlist change slow   setup  -19.5 hold  34.6

After routing and repair, 23 nets lay past the notch's edges, and routing
them again under obstructions left 2,279 violations (``RCX-0577``, no
database written). The try was dropped.

``make regs`` now makes the change cell by cell (``eco/regs_cells.tcl``,
called by ``eco/regs_eco.tcl``). For each domain the old first synchronizer
flop goes, the copy's two flops, its scan bypass, an inverter and a tie cell
come beside it, the old second flop becomes the copy's sample under its new
name, and an AND2 in front of the request flop holds it low. Only the nets
whose pins changed lose their wires: the two reset nets, two rclk leaf
nets, the request flops' next-state nets and the ``test_mode`` port net,
which reaches no clock root cell. The new cells are legalized with every
other cell locked, and the block is routed and repaired in every mode.

=====================================  ======
Cells                                  Count
=====================================  ======
added by the change                    18
renamed (old second stages)            2
removed (old first stages)             2
slew buffers of routed repair          22
tie cells split by repair              2
resized by repair                      5
moved                                  0
=====================================  ======

The slew buffers sit on the emulator reset's buffer tree and on
``test_mode`` and its inverted copies, whose loads grew. No router violation
was left, and no net reaches into the notch. The flow's
timing after the ECO equals the link ECO's: func32 setup +21.6 ps and hold
+5.2 ps at the slow and fast corners. The clock root cells and nets are
untouched. A second run of ``make regs`` gave a byte-identical DEF.

Equivalence
===========

``make regs-equivalence`` proved the routed netlist equal to the RTL with
all three patches (EQUIVALENT, exit 0).

The first sign-off run held the block against a new synthesis of the
patched RTL as its ``files.synth``, and its equivalence check ended in
error:

::

   ERROR equiv  5 of 6 items passed, 334 s
     error registers: 2 of 20180 registers' next states are undecided:
     u_lnk_rx.r1_crc_ok, u_tx_pack.t2_flit[521]

Neither module's RTL changed. The new synthesis built the CRC check with
268 full adders where the release 1.7 synthesis, from which the layout's
CRC logic comes, had 411, and the check's solver gave up on the two cones
at its conflict limit. ``files.synth`` is now the release 1.7 synthesis
with the same cell edits (``make`` writes it with ``eco/regs_netlist.tcl``),
and ``make regs-equivalence`` also proves that netlist equal to the patched
RTL (EQUIVALENT). The sign-off's rtl check, which compares the routed
netlist with the RTL directly, passed in both runs.

Results
=======

``make regs`` and ``make signoff-record`` ran on commit 3d6aa15 in the work
tree, with ``make own``, ``make netlist-rate-change`` and ``make
tree-report`` on the same database. The equivalence runs were made by hand
with the recipe's commands before ``regs-equivalence`` took both netlists.

::

   PASS  frozen       4 of 4 items passed, 255 s
   PASS  slack        63 of 63 items passed, 281 s
   PASS  crossings    19 of 19 items passed
   PASS  bench        19 of 19 items passed, 719 s
   PASS  mutants      2 of 2 items passed, 1115 s
   PASS  faults       8 of 8 items passed, 207 s
   SIGNOFF PASS cxlsa_regs: 31 passed; not applicable: antenna, levels, record

The main figures against release 1.7 (run 36) are given in the following
table.

=========================================  ==================  ==================
Figure                                     Release 1.7         Register ECO
=========================================  ==================  ==================
Setup slack, func32, SS (sign-off)         +39.7 ps            +39.7 ps
Hold slack, worst (sign-off)               +2.76 ps            +2.89 ps
Static IR drop, VDD                        1.286%              1.286%
Power, typical corner                      86.5 mW             86.5 mW
Link tree insertion, func32 and func16     345.8, 346.3 ps     345.8, 346.3 ps
rclk skew, SS                              4.1 ps              3.5 ps
Root rise less fall, SS and FF             -0.099, -0.074 ps   -0.099, -0.074 ps
Placed cells                               57,446              57,486
Scan flops on the chains                   20,149              20,149
Timing models, worst optimism              0.66 ps             0.65 ps
Line and branch coverage                   99.8%, 99.3%        99.6%, 99.1%
=========================================  ==================  ==================

The worst setup path is still the receive CRC check, and the worst hold
path still ``lnk_rx_flit[78]`` in shift at FF. The frozen check counted 44
cells added, 4 removed, 5 resized, none moved and 59 nets routed again. The
project's scripts gave ``7 passed, 0 open, 0 failed``. eqcheck proved the
routed netlist and the netlist that sign-off reads each equal to the RTL
with the three patches (EQUIVALENT, exit 0). The rate change on the routed
netlist passed at both corners for seeds 1 to 3, every root phase 0.5000 ns,
with the steady phases at the host port register clock pins of run 34.

Not done
========

The four lines and branches that coverage misses include the link side's
answer of zero to a request that it has not seen rise after its reset
(``lnk_armed``, release 1.7). With the copies, no request is up when the
link side leaves its reset, so no run reaches that branch any more; it
stays as a second guard. The request flop takes the copy without a
synchronizer, and a metastable resolution of it is argued from the design,
not simulated. ``emu_read_in_reset`` cannot fail on release 1.7, so the
eclk side's change rests on the same structure as the link side's and on
that run passing. The release run of ``make signoff`` from a fresh clone
is run 38.
