.. ============================================================================
.. 17_netlist_rate_change.rst  Rate changes on the routed netlist with delays
.. ============================================================================

==========================================
Run 17: rate changes on the routed netlist
==========================================

The rate change was simulated on the routed netlist of the whole block with
the layout's delays, at the slow and the fast corner, by
``make netlist-rate-change`` at commit c382eeb. The layout was the one that
``make final`` built from commit f7f0e2e (``6_final.odb``, ``6_final.spef``
and ``6_final.v``). The check failed at both corners on the 0.5 ns phase
limit of the Interface Specification (section 4.8), through the duty-cycle
distortion of every 32 GT/s cycle rather than through the switches. Traffic,
the switches and the link reset passed.

What ran
========

Each corner's SDF was written from the final database and its extracted
parasitics in its own timer session, with the SS libraries (0.63 V, 100 C)
or the FF libraries, the clocks and port drive of ``common.sdc`` and no case
analysis, so that the arcs of both root mux paths carry delays. The
simulator ran the routed netlist with the kit's cell models (RVT, with
renamed copies for LVT and SLVT made at run time), the SRAM models of
``tb/macros``, the SDF's maximum delays at the slow corner and its minimum
delays at the fast corner, and every timing check reporting. Registers
start from a random state (seed 1).

The bench in ``tb/netlist`` reuses the bench's host partner, transmit
monitor, emulator and scoreboard. Traffic runs both ways throughout, with 12
messages queued at the host (40% RwD). Each of the ten switches is made
during Recovery: the PCS model raises ``lnk_retrain`` and moves nothing,
changes ``pcs_rate16``, waits for ``lnk_rate16_sel`` and lowers
``lnk_retrain`` 4 to 20 cycles later. At the seventh switch ``rst_lnk_n``
is asserted 0 to 3 ns after ``pcs_rate16`` changes and held for 30 ns, and
Recovery ends once the block is up at the new rate. The PCS and emulator
models sample and drive the ports around the clock arrival at the port
registers, which the bench measures at power-up, as the constraints time
the ports against it. The bench watches the root mux output
(``u_clk_root/u_test_mux`` Y) and the clock pins of ``u_tx_pack/tx_flit[0]``
(T3), ``u_lnk_rx/r0_flit[0]`` (R0) and ``u_lnk_rx/r0_valid`` for any phase
under 0.5 ns and for a rising edge that no source edge accounts for.

Results
=======

The shortest phases at each point are given in the following table. The
last column is the shorter of the two high pulses on either side of a stop
of the clock (a low phase over 2.5 ns), which a switch, the reset or a clock
gate would shorten first.

==========================  ======  ==============  =============  =================
Point                       Corner  Shortest high   Shortest low   High next to stop
==========================  ======  ==============  =============  =================
Root mux output             slow    0.507 ns        0.493 ns       0.507 ns
T3 ``tx_flit[0]`` CLK       slow    0.516 ns        0.484 ns       0.516 ns
R0 ``r0_flit[0]`` CLK       slow    0.515 ns        0.484 ns       0.515 ns
``r0_valid`` CLK            slow    0.518 ns        0.482 ns       0.518 ns
Root mux output             fast    0.501 ns        0.499 ns       0.501 ns
T3 ``tx_flit[0]`` CLK       fast    0.507 ns        0.493 ns       0.507 ns
R0 ``r0_flit[0]`` CLK       fast    0.506 ns        0.494 ns       0.506 ns
``r0_valid`` CLK            fast    0.505 ns        0.495 ns       0.505 ns
==========================  ======  ==============  =============  =================

The root stopped 10 times at each corner and restarted low each time. No
edge was counted twice at any point. The phases under 0.5 ns are the low
phases of the steady 32 GT/s clock, one in every cycle at that rate (6,719
at the root at the slow corner). The rising edge of the clock passes the
root 7 ps sooner than the falling edge and reaches the register pins 16 to
18 ps sooner at the slow corner, so the 0.5 ns low phase of lclk32 arrives
that much shorter. The pulses next to the stops are no shorter than the
steady ones.

The traffic and link figures are given in the following table.

=========================================  ==================  ==================
Figure                                     Slow                Fast
=========================================  ==================  ==================
Flits taken by the block                   8,144               8,164
Flits taken by the host                    8,143               8,163
Req, RwD, S2M delivered                    619, 422, 754       620, 422, 755
Lost in the link reset (Req, RwD, S2M)     7, 1, 134           6, 1, 134
``lnk_rate16_sel`` follows, at most        11.9 ns             11.7 ns
``lnk_ll_up`` low after ``rst_lnk_n``      0.401 ns            0.203 ns
``lnk_ll_up`` up after the reset ends      40.9 ns             40.8 ns
Clock arrival at link, eclk registers      0.299, 0.250 ns     0.186, 0.161 ns
Run time                                   37 s                35 s
=========================================  ==================  ==================

The scoreboard found no message lost or duplicated outside the link reset,
where only messages inside the block at the assertion may be lost. A repeat
with seed 2 gave the same shortest phases and no other fault.

The annotation and timing checks are given in the following table.

=========================================  ==================  ==================
Figure                                     Slow                Fast
=========================================  ==================  ==================
Cells annotated, tie cells left out        60,418 of 60,418    60,418 of 60,418
IOPATH entries applied                     743,395 of 743,395  745,705 of 745,705
INTERCONNECT entries applied               179,663 of 179,663  179,663 of 179,663
TIMINGCHECK entries applied                852,784 of 852,784  852,784 of 852,784
SRAM macros timed at their pins            14 of 14            14 of 14
Checks fired before the reset took hold    437                 75
Checks fired at the link reset assertion   28                  0
Checks fired on synchronizers              0                   0
Other checks fired                         0                   0
=========================================  ==================  ==================

The slow corner ended as follows.

.. code-block:: text

   FIGURE slow clock root: 8415 rising edges, shortest high 0.507 ns at 8192.101 ns, shortest low 0.493 ns at 1431.594 ns, 10 stops, shortest high next to a stop 0.507 ns, 6719 phases under 0.500 ns, 0 edges counted twice
   ERROR slow CLOCK FAIL root at 85.594 ns: low phase of 0.493 ns
   NETLIST RATE CHANGE slow FAIL

Test of the check
=================

A 100 ps pulse forced on the root output at 3001.3 ns
(``make netlist-rate-change NETSIM_ARGS=+glitch_ns=3001.3``) was caught at
both corners as a 0.100 ns low phase and an edge counted twice at the root.
At the slow corner it also gave 82 timing check violations and a flit with
a bad CRC, and at the fast corner a replayed flit that differed from the
first.

Open and unchecked
==================

* The 0.5 ns limit equals the half period of an ideal lclk32, so any duty
  distortion in the root or the tree breaks it in every 32 GT/s cycle. The
  specification has to say whether the limit holds against the source's own
  phases or includes the tree. The check is left failing until it does.
* The source clocks are ideal, 50% duty, with lclk16 rising 250 ps after
  lclk32. Other phase relations and source jitter were not run.
* Started from all-X registers, the netlist kept ``lnk_ll_up`` at X to the
  end of power-up, and the flops of the link side of the flush handshake
  stayed X. The runs start from a random state instead. The cause was not
  traced.
* Timing checks are counted from 20 ns, after the power-up reset has
  cleared the root's enables. Those that fire within 5 ns of the assertion
  of ``rst_lnk_n`` are waived by time: the reset synchronizer's output
  changes at any point of the cycle, so the flops that take it as
  synchronous reset see their data change near the edge, and the reset
  holds them in the cycles that follow. The list of synchronizer stages
  whose checks may fire is ``tb/netlist/async_checks.txt``.
* With negative setup or hold limits the simulator could not meet both
  limits with one delayed clock on 20,139 scan flops, and 129,264 checks at
  the slow corner (115,204 at the fast) are looser than their annotated
  limit.
* The SDF leaves out 4,816 arcs that start at an output pin (CON to SN of
  the full adders). The arcs from the inputs to SN carry the whole delay.
* The SDF holds no derate and no crosstalk, and the SRAM arcs come from
  typical-only views.
* The register port is only read at the end, and scan and the emulator
  reset are not exercised here.

Release layout
==============

``make signoff`` ran the same target on the release layout (run 15, commit
c9cd54c), seed 1, as part of run 18. Annotation was complete at both corners
(56,269 of 56,269 cells, every IOPATH, INTERCONNECT and TIMINGCHECK entry,
14 of 14 macros).

* At the fast corner the run went through: 8,164 flits toward the block and
  8,163 toward the host, ten stops of the root and one link reset, and no
  edge counted twice. The shortest low phases were 0.499 ns at the root
  multiplexer output and 0.493 ns at ``r0_flit[0]``, under the 0.5 ns limit
  in every 32 GT/s cycle, as before. The run took 38 s.
* At the slow corner the clock pin of ``u_tx_pack/tx_flit[0]`` turned unknown
  at 84.8 ns, behind its clock gate, and the link never came up from the
  random start state of seed 1 (``lnk_ll_up`` unknown), so no flit moved.
  The same seed did the same on the first release candidate (run 14), and
  seed 2 on that layout carried 9,285 flits each way at both corners and
  failed on the duty limit alone. The cause of the unknown state was not
  traced; the RTL four-state runs show no unknown control output after reset.

Both corners fail the check, and ``make signoff`` ends with it failing.

