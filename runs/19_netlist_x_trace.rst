.. ============================================================================
.. 19_netlist_x_trace.rst  Unknown link at power-up in the netlist run
.. ============================================================================

=============================================
Run 19: unknown link at power-up, netlist run
=============================================

In release run 18 the rate change on the routed netlist never brought the
link up at the slow corner with seed 1. The clock pin of
``u_tx_pack/tx_flit[0]`` turned X at 84.8 ns and ``lnk_ll_up`` stayed X. The
cause is a start-up artifact of the simulation, not a fault of the design.
The bench now holds the nets on the clock pins at 0 until its clocks start.
With that change, seeds 1, 2 and 3 carry traffic at both corners, and the
run fails on the 0.5 ns phase limit alone, as in run 17.

What ran
========

The trace ran the simulator on the release SDF of run 18 (layout of run 15),
seed 1, slow corner, with scratch probes that dumped the whole netlist over
the first 100 ns and 300 ns. After the change,
``make netlist-rate-change NETSIM_SEED=N`` ran for seeds 1, 2 and 3 at
commit f9735c5 on the same layout. Each run wrote its SDF again and took 32 to
45 s per corner.

Cause
=====

The random start sets the state of every flop and latch table at time 0,
but every net starts X and settles only after the cell and wire delays. The
clock pins settled to 0 by 0.38 ns, through the insertion delay of the
trees, while data from the random start reached many D pins within a few
tens of ps. The kit's flop table has no entry for a data change under an X
clock, so those registers turned X before any clock edge. By 0.45 ns, 10,049
of 20,168 registers were X, among them the six flops of the root enable
chains. The X enables then sent X pulses into the link tree under the
power-up reset. The following table gives the chain of events.

=============  ==========================================  ==================================================
Time (ns)      Point                                       Event
=============  ==========================================  ==================================================
0.023          ``u_clk_root/en32_q``, ``en16_q``           X, data changed while CLK was still X
0.59 to 5.85   ``u_clk_root/u_test_mux`` Y                 X in each lclk32 high phase until the enable
                                                           chains clear under ``rst_lnk_n``, then stopped low
0.894          ``u_q_flush/lnk_req``                       X from an X clock edge, with 15,375 registers X
                                                           at 1.0 ns
46.0           ``u_emu_rst_sync/sync``                     emulator reset released
58.011         ``u_q_flush/emu_want``, ``emu_ack``         X, from ``lnk_req`` through ``u_lnk_req_sync``
84.59          root output                                 restarts, link side in reset for two cycles
84.720         ``u_tx_pack/u_t3_gate/u_icg`` GCLK          X, enable (``t3_free``) X since 0.305 ns
84.894         ``u_q_flush/lnk_req``                       0 under the link reset
86.895         ``u_q_flush/lnk_req``                       X again, from ``emu_seen`` and ``emu_want`` synced
88.877         ``ll_up``                                   X for the rest of the run
=============  ==========================================  ==================================================

The clock gate of ``tx_flit[0]`` is a symptom. The link stays down because
the flush handshake holds the X in a loop with no reset on the eclk side
(``emu_seen`` and the synchronizer stages have none). The link side is reset
for only two cycles after its clock restarts, which is shorter than the
round trip through the synchronizers. On silicon every register holds 0 or
1, ``emu_seen`` follows ``lnk_req`` in every eclk cycle, and the link side
holds its request low until it sees ``emu_seen`` and ``emu_ack`` low, so the
handshake ends from any start state (Anglesey-CXLSA Specification, section
3.3). The RTL four-state run, not repeated here, counts a change from 0 to X
on a clock as a rising edge, so its synchronous resets act on the X pulses.

The release run fired 1,157 timing checks, 1,156 of them between 0.13 and
1.9 ns. Those checks only report, and no notifier changed, so they caused
none of the X. The one check after 20 ns, a ``$hold`` on
``u_q_flush/u_lnk_rst_sync/stage[0]`` at 85.958 ns, is on a waived
synchronizer stage. The power-up reset (40 ns for the emulator, 80 ns for
the link) is far longer than the synchronizers and the three-stage enable
chains need. Another release order was not run. It would leave the same
loop, because ``emu_seen`` has no reset.

The release run ended as follows:

.. code-block:: text

   CLOCK FAIL tx_flit[0] at 84.791 ns: clock is x
   BENCH FAIL at 5110.842 ns: power-up: link not up within 5000 cycles (lnk_ll_up x, host up 0)

Fix
===

The bench starts its clocks 2 ns later and forces the nets on the clock pins
to 0 from time 0 until then. That is the level these nets settle to while
every clock port is low. Once the nets are released, every one must read 0,
or the bench fails. The list holds the 724 nets that drive the 20,240 clock
pins, and ``tb/netlist/clock_nets.py`` writes it from the netlist for each
run. Forcing the pins themselves also brought the link up, but made the run
about six times slower. In the seed 1 slow run with the fix, no register was X
before the clocks started, and none was X at 200 ns. The datapath registers
of ``rdata_buf``, ``wdata_buf`` and Q_REQ (1,120) stayed X until they first
loaded.

With the start state kept, ``lnk_rate16_sel`` held its start value of 1 at
the first of the eight edges that the bench averages for the link clock
arrival. The arrival came out 0.261 ns, against 0.292 ns. The specification
leaves that output undefined before the link is up (Interface
Specification, section 2.2), so the
bench now measures against the clock that ``pcs_rate16`` selects.

Results
=======

The runs before and after the change are compared in the following table.
Phases are the shortest at the root multiplexer output and the shortest low
phase at the clock pin of ``tx_flit[0]`` (T3). Checks are those fired before
the power-up reset and those left unwaived.

====  ======  =======  ==============  =============  ===================  ===========  ========  ===========
Seed  Corner  Bench    Flits to block  Flits to host  Root high, low (ns)  T3 low (ns)  Checks    Verdict
====  ======  =======  ==============  =============  ===================  ===========  ========  ===========
1     slow    release  0               0              0.507, 0.493         X            1,156, 0  link not up
1     fast    release  8,164           8,163          0.501, 0.499         0.494        337, 0    phase limit
1     slow    f9735c5  7,838           7,837          0.507, 0.493         0.484        0, 0      phase limit
1     fast    f9735c5  7,838           7,837          0.501, 0.499         0.494        2, 0      phase limit
2     slow    f9735c5  7,790           7,789          0.507, 0.493         0.484        0, 0      phase limit
2     fast    f9735c5  7,790           7,789          0.501, 0.499         0.494        1, 0      phase limit
3     slow    f9735c5  9,863           9,862          0.507, 0.493         0.484        0, 0      phase limit
3     fast    f9735c5  9,863           9,862          0.501, 0.499         0.494        1, 0      phase limit
====  ======  =======  ==============  =============  ===================  ===========  ========  ===========

Every run in the table failed. In the runs after the change the only bench
faults were the low phases under 0.5 ns (25,390, 25,914 and 33,888 over the
four watched points for seeds 1 to 3). The scoreboard lost no message
outside the link reset, no edge was counted twice, ``lnk_rate16_sel``
followed within 11.9 ns, and ``lnk_ll_up`` rose 40.8 to 43.8 ns after the
link reset ended. The shortest
low phase at ``r0_flit[0]`` was 0.484 ns at the slow corner and 0.493 ns at
the fast corner. Seed 1 ended as follows:

.. code-block:: text

   FIGURE slow clock pin nets held at 0 until 2.000 ns: 724, 0 of them not at 0 when released
   FIGURE slow flits toward the block: 7838, 1930 of them new H, D and LLCRD
   ERROR slow CLOCK FAIL root at 85.593 ns: low phase of 0.493 ns
   NETLIST RATE CHANGE slow FAIL

Test of the check
=================

A copy of the bench that released the nets at time 0 failed at once, with
``724 clock pin nets not at 0 when released``. The 100 ps glitch of run 17
at 3001.3 ns, at the slow corner with seed 1, was still caught as a 0.100 ns
low phase and an edge counted twice at the root. It also fired 92 unwaived
timing checks, and the bench failed on S2M data that differed.

Open and unchecked
==================

* The 0.5 ns phase limit still fails at both corners in every 32 GT/s
  cycle, as run 17 describes.
* From an all-X start the link still stays down in the simulator, through
  the same loop in the flush handshake. No four-state run shows that the
  handshake ends from every start. The argument above rests on the RTL and
  the specification.
* The hold assumes that every clock pin settles to 0 while the clock ports
  are low. The release check confirms this in each run and would fail on an
  inverted clock pin.
* Only seeds 1 to 3 ran. Which start values of the root enables each seed
  drew was not recorded, so a start with both enables set was not
  deliberately covered.
* The PCS model still chooses its stepping clock from ``lnk_rate16_sel``
  before the link is up. Nothing moves in those cycles.
