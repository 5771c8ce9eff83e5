.. ============================================================================
.. 34_link_eco.rst  Link-layer ECO on the notch ECO's routed block
.. ============================================================================

=================================================
Run 34: link-layer ECO on the notch ECO's block
=================================================

Seven defects of the link layer and the register port were found at the
ports in RTL simulation of release 1.6. The layout was signed off, so the
repairs went in together as one ECO on the handed-over database, the notch
ECO's. This run records the repairs, the tests that show them, how the ECO
was made and what it gave.

Repairs and tests
=================

Each repair is part of ``eco/link_fixes.patch``. Each test is a run of the
project's testbench, written from the specification and the defect report
by someone other than the RTL's author, and each was seen failing on the
frozen RTL and passing on the patched one (simulator and sign-off bench).

==  ======================================  ===========================  ==============================================
#   Defect and cause                        Test                         Frozen RTL
==  ======================================  ===========================  ==============================================
1   RETRY_ACK matched while the resend      ``retry_answer_race``        LLCRD acknowledges 61 after 60 was sent
    was chosen (``retry_ack_match``)
2   retry number repeats in a series;       ``retry_number_wrap``        offered RETRY_ACK sent after Recovery
    offered RETRY_ACK kept in Recovery
3   IDLE took viral from the line's data    ``idle_viral``               viral IDLE with no cause
4   ``emu_m2s_viral`` set on an edge only   ``viral_after_emu_reset``    still low 4 eclk cycles after the reset
5   data group took the last retry entry    ``window_room``              group started at 253 unacknowledged
6   retry timer ran from the choice         ``retry_timer_send``         no RETRY_REQ taken before Recovery
7   LINK_CTRL write across a short reset    ``ctrl_short_reset``         LINK_CTRL reads 0x0001_0322
==  ======================================  ===========================  ==============================================

The repairs are the following. No answer counts while a resend is pending
or a request has not yet been taken at the pins. RETRY_LIMIT holds 0 to 3,
so that one series (the sends before ``lnk_retrain_req`` and the request at
the exit) has at most four requests with distinct 2-bit numbers; a write of
4 to 7 sets 3, and the reset value is 3. A RETRY_ACK offered at the pins
when Recovery starts becomes an IDLE, as one still in the pipeline did, and
every such IDLE carries ``viral_tx``. ``emu_m2s_viral`` follows the
synchronized ``viral_rx``. A group of 1 + n flits starts only while
outstanding plus 1 + n stays at most 254. The timer restarts when a
RETRY_REQ is taken at the pins (a cycle later, registered) and stands still
while one waits. The link side of the register port acts only on a request
that it has seen rise after its reset. The specification states each rule
(sections 4.1, 4.3, 4.5, 4.7 and 6.3).

The sign-off tool takes at most twelve bench entries, and the bench had
twelve. An entry may now name several runs, each started from a full
restart of the block and of every bench object, and each new run rides in
an existing entry. The host model keeps to three RETRY_REQ per series. On
the patched RTL all twelve entries pass with 99.8% line and 99.3% branch
coverage (sign-off bench and coverage checks).

ECO
===

``make link`` copies the RTL with the root and link patches and synthesizes
it with the operator choices of the release 1.2 run (31 of 35 operators
built as before). ``eco/link_chains.py`` carries the scan chain order of the
notch ECO's block over to that netlist: 35 registers whose cell suffix
changed with their reset or enable are renamed in the layout, 2 leave their
chains and 12 new ones join chain 12. ``eco/link_target.tcl`` swaps and
stitches the netlist in that order, and ``eco/link_eco.tcl`` has a copy of
the notch ECO's database take it on. The router reported:

::

   Of 84217 inputs of registers, blocks and output ports 60 get another signal.
   547 gates of the new netlist come, 1 signals are mended by a few gates,
   2095 inputs of gates move. The solver proved 4919 nets equal and gave up on 1.
   Of 63463 cells 669 go and 1063 come
   62529 of 63463 cells keep their places, 56181 of 59358 nets their wires

The ECO then restores the pin buffer of ``lnk_tx_ready``, which the change
had dropped because all its loads were new (sign-off's electrical check
failed on the port with no buffer), routes, repairs in every mode, and
routes again the two nets that the router had laid just past the notch's
lower edge, with obstructions over the notch (the project's abstract check
found 18 shapes there, 0.55 um2). The 32 root cells keep their masters and
places. Of their 63 nets only the ``test_mode`` net changed, by one M2
patch far from the root; ``lclk32``, ``lclk16`` and every clock net of the
root kept their wires.

Tries
=====

The func32 setup slack at the slow corner by the flow's own session after
the ECO is given in the following table for each try.

===  ================================================  ===========  ==========
Try  Change                                            Setup (ps)   Hold (ps)
===  ================================================  ===========  ==========
1    first netlist and patch                           -34.5        +5.2
2    timer sees the taken RETRY_REQ a cycle later,     +2.7         +5.3
     withdrawal free of ``lnk_tx_ready``, netlist
     with the release 1.2 choices
3    pin buffer of ``lnk_tx_ready`` restored           +5.0         +5.3
4    obstructions over the notch during all routing    -92.7        -0.3
5    high effort, only the notch's two nets rerouted   +21.6        +5.2
===  ================================================  ===========  ==========

Try 1 missed on paths from ``lnk_tx_ready`` through the new withdrawal and
taken-request logic to the retry timer and the retry buffer's read count,
and on the receive CRC check, which the router rebuilt from the new netlist
though its RTL did not change. In try 4 the CRC check, whose registers sit
beside the notch, took a detour around the obstructions. Try 5 is kept.

Results
=======

``make signoff-record`` on commit 440f776 ran the whole sign-off of
``cxlsa_link``. Thirty checks passed and the faults check ended in error,
because three fault commands read results of the release 1.2 and notch
layouts, which the sign-off's copy of the project does not hold. With those
commands pointed at the link ECO's results (commit a429407) the faults
check alone passed:

::

   PASS  slack        63 of 63 items passed, 230 s
   PASS  frozen       4 of 4 items passed, 221 s
   PASS  bench        19 of 19 items passed, 232 s
   PASS  mutants      2 of 2 items passed, 981 s
   ERROR faults       5 of 8 items passed, 25 s
   SIGNOFF FAIL cxlsa_link (not signed off): 30 passed; failed: faults
   PASS  faults       8 of 8 items passed, 205 s      (commit a429407)

The main figures against release 1.6 (run 33) are given in the following
table.

=========================================  ==================  ==================
Figure                                     Release 1.6         Link ECO
=========================================  ==================  ==================
Setup slack, func32, SS (sign-off)         +37.5 ps            +39.7 ps
Hold slack, worst (sign-off)               +2.64 ps            +2.76 ps
Static IR drop, VDD                        1.286%              1.286%
Power, typical corner                      86.4 mW             86.5 mW
Link tree insertion, func32 and func16     345.5, 346.1 ps     345.8, 346.3 ps
Root rise less fall, SS and FF             -0.099, -0.075 ps   -0.099, -0.074 ps
Cells in the routed netlist                56,558              57,446
Scan flops on the chains                   20,139              20,149
Timing models, worst optimism              0.62 ps             5.57 ps
=========================================  ==================  ==================

The project's scripts gave 6 passed and 1 open (``own_timing_models``, see
run 36).
``make link-equivalence`` proved the routed netlist equal to the patched
RTL (EQUIVALENT, exit 0). The rate change on the routed netlist passed at
both corners for seeds 1 to 3, every root phase 0.5000 ns, with steady
phases at the host port register clock pins of 0.4930 ns (``tx_flit``),
0.4938 ns (``r0_flit``) and 0.4924 ns (``r0_valid``) at the slow corner and
0.4941, 0.4950 and 0.4949 ns at the fast one.

Not done
========

The solver gave up on one net, and the receive CRC check was rebuilt from
the new netlist; which net it was is not reported. The Liberty models came
out 5.6 ps optimistic at ``emu_m2s_viral`` hold at the slow corner against
the limit of 1.0 ps, because one renamed register kept a name with a bare
slash; run 36 records the cause and the repair.
