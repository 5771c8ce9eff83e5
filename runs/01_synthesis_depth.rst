.. ============================================================================
.. 01_synthesis_depth.rst  Trial synthesis and the crossing FIFO depth
.. ============================================================================

===================================================
Run 01: trial synthesis and the crossing FIFO depth
===================================================

The crossing FIFO depth (``XFIFO_DEPTH``) is the sizing parameter of the
block. The full RTL was synthesized at the slow corner with the func32
constraints at four depths, with LVT and RVT cells and every register kept.
The counts are given in the following table.

=============  =======  =========  ================================  ===============
Depth (lines)  Cells    Registers  Area with macros (um2)            Estimated slack
=============  =======  =========  ================================  ===============
4              46,733   20,123     21,651                            +2 ps
6              49,877   22,215     22,404                            +3 ps
8              53,010   24,287     23,181                            +3 ps
12             59,177   28,451     24,656                            +1 ps
=============  =======  =========  ================================  ===============

The slack is synthesis's own estimate with ideal clocks, before any repair.
A trial placement at depth 8 held 59,598 cells without taps, 12.4% more than
its netlist. Taking the same growth, depth 4 places about 52,500 cells and
depth 6 about 56,100, so depth 4 comes nearest the planned 50,000 cells.
Depth 4 is also the least depth that the pointer round trip allows (plan,
section on memories and queues), so it was chosen.

The testbench was run at depth 4 before the change was committed. All
twelve runs passed, with the following figures.

.. code-block:: text

   FIGURE ack_latency_cycles 6
   FIGURE link_flits_per_kcycle 1000
   FIGURE emu_beats_per_kcycle 1000

The latest path at depth 4 runs from the receive input register through the
CRC check into ``u_lnk_rx/r1_crc_ok``. Equivalence, crossings and timing after
placement were not run at depth 4 in this run.
