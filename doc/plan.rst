.. ============================================================================
.. plan.rst  Specification of the CXL.mem link-layer speed adapter
.. ============================================================================

============================
Anglesey-CXLSA Specification
============================

1 Design
========

Anglesey-CXLSA is the CXL.mem link-layer speed adapter of one host port of the
emulator interface chip. It lets a production server run its link at full x16
rate against a Type 3 memory expander that lives in an emulator thousands of
times slower. Toward the host the block is the real link-layer partner. It takes
528-bit flits from the PCS at 32 GT/s (link clock 1.0 GHz) or 16 GT/s (500 MHz),
checks the CRC, unpacks the slots, tracks sequence numbers and acknowledgments,
keeps a 256-flit retry buffer and returns credits per message class only when
queue space exists. Toward the emulator it presents a valid/ready port at
250 MHz with a 96-bit header channel and a 128-bit data channel each way.

The flit is the 68-byte CXL.mem flit of four 16-byte slots and a 16-bit CRC
[CMP]_ (sections 3.3 and 3.8.3) [THESIS]_ (section 2.3), less the two ARB/MUX
bytes that the PCS strips. The reference documents stop at that layout. The
flit header fields, message header layout, slot formats, control flits, CRC
polynomial, seed and bit order, credit encodings and the register map are the
project's own definitions, given in the Anglesey-CXLSA Interface
Specification. That document holds every rule seen at the ports.

The block is one flat level with top module ``cxlsa`` in ASAP7. It contains
about 50,000 placed cells (estimate) and 14 SRAM macros. A hierarchy would split
the link clock tree, whose skew and mode matching are the hardest clock targets,
and buys no run time at this size. LVT is the main cell flavour, RVT is
allowed, and SLVT is held to 28% of cells.

The targets of the block are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - Link clock
     - 1.0 GHz in func32, 500 MHz in func16, one layout for both
   * - Throughput
     - one flit per link cycle each way without replay, one beat per eclk
       cycle each way at the emulator port
   * - Acknowledgment latency
     - at most 9 link cycles without contention
   * - Setup and hold
     - setup at SS, 0.63 V, 100 C with OCV, hold at SS and FF
   * - Clock uncertainty
     - 3% of the period for setup, 10 ps for hold
   * - Port budgets
     - host flit ports 350 ps in func32 and 700 ps in func16, emulator port
       1.8 ns, register port 5.5 ns
   * - Link tree
     - 80 ps skew and 350 ps insertion in each rate, 25 ps between the rates at
       the host port registers
   * - Other trees
     - 80 ps skew
   * - Utilization and flavours
     - 52% at the start, SLVT at most 28% of cells
   * - Routing and IR drop
     - signals on M1 to M7, grid on M8 and M9, static IR drop within 2% per
       rail

2 Clocking
==========

2.1 Clocks
----------

The block has five clocks. Their names are fixed, because the constraints and
the limits use them.

.. list-table::
   :header-rows: 1
   :widths: 14 12 60

   * - Clock
     - Period
     - Drives
   * - lclk32
     - 1.0 ns
     - link tree in mode func32, from the PCS
   * - lclk16
     - 2.0 ns
     - link tree in mode func16, from the PCS, logically exclusive with lclk32
   * - eclk
     - 4.0 ns
     - emulator side, asynchronous to the others
   * - rclk
     - 10.0 ns
     - register port, asynchronous to the others
   * - sclk
     - 10.0 ns
     - every tree in mode shift

2.2 Link root multiplexer
-------------------------

The link tree has one root, the ``clk_root`` cell group at the notch corner.
Each PCS clock passes a NAND2 cell (``u_gate32``, ``u_gate16``) whose enable
comes from a chain of three flops on the falling edge of that clock (last
stage ``en32_q``, ``en16_q``). A NAND2 cell (``u_merge``) joins the two inverted
gated clocks, and the test multiplexer, three NAND2 cells (``u_func_gate``,
``u_scan_gate`` and the output stage ``u_test_mux``, with ``u_test_inv``), passes
sclk in its place when ``test_mode`` is high. The root is built from inverting
stages in pairs, so that the rise and fall skew of each stage is undone by
the next one and lclk keeps the duty cycle of its source. Release 1.2 had an
AND2, an OR2 and an AO22 there, whose skews added. The cells are instantiated
kit cells with these instance names, so that the mode constraints can address
their pins in the flat netlist.

The asynchronous ``pcs_rate16`` enters two-flop falling-edge synchronizers on
each clock. An enable is set only after the other clock's enable has cleared,
as seen through its own chain. Every enable changes on a falling edge of its
own clock, while that clock is low, so the old clock stops low and the new one
starts low. No high or low pulse at the multiplexer output is shorter than
0.5 ns, the high phase of lclk32. A switch takes about 15 ns (about three
falling edges on each clock plus the two-flop synchronizers).

The link reset reaches the enable chains as data at their first stage, at
assertion as well as release, and the chain flops have no asynchronous clear.
A running clock therefore always finishes its pulse before it stops (SR-4). The
reset is taken through reset synchronizers on lclk32 and lclk16 themselves,
never from the multiplexer output, so that the multiplexer starts again after a
link reset (DR-05). At power-up the chain flops are known after three falling
edges of each clock with ``rst_lnk_n`` low.

2.3 Test multiplexers
---------------------

The eclk and rclk roots pass a ``clk_dft_mux`` each (``u_eclk_mux``,
``u_rclk_mux``), whose kit cell ``u_test_mux`` selects sclk when ``test_mode`` is
high. In mode shift sclk drives every tree.

2.4 Modes
---------

The three modes close on one layout. Their case analysis is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 16 10 34

   * - Mode
     - test_mode
     - u_gate32/B
     - u_gate16/B
     - scan_en
     - Link tree source
   * - func32
     - 0
     - 1
     - 0
     - 0
     - lclk32
   * - func16
     - 0
     - 0
     - 1
     - 0
     - lclk16
   * - shift
     - 1
     - 0
     - 0
     - free
     - sclk (``u_test_mux`` blocks both PCS clocks)

Both PCS clocks are created in every mode, because each one clocks its own
synchronizer chains in ``clk_root``, and only the selected one passes the
multiplexer (DR-07). A port on the link clock is timed against lclk32 in func32
and lclk16 in func16 at the block boundary. In shift ``scan_en`` is left free, so
that both the shift paths through SI and the capture paths through D are timed
on sclk. Held at 1 it was constant in every mode, its buffer tree and the clock
gates' test enables were timed nowhere, and repair sized them past the slew
limit.

2.5 Crossings
-------------

The link and eclk domains meet in the three header queues (two-clock macros
with Gray pointers), the two crossing FIFOs (Gray pointers counting modulo
twice the depth) and the flush handshake ``q_flush``. The register port reaches
the link and eclk domains through request and acknowledge handshakes in
``cfg_regs``. Single bits cross through ``sync_bit`` (two flops). The select
signals between the lclk32 and lclk16 chains are crossings too. Each crossing
has a bound in the constraints, with its written reason, and none is cut.

3 Resets
========

3.1 Structure
-------------

Each domain has its own reset port (``rst_lnk_n``, ``rst_emu_n``, ``rst_cfg_n``),
asserted asynchronously and released through a two-flop ``rst_sync`` on the
domain's clock. ASAP7 has no scan flop with an asynchronous reset, so all other
flops reset synchronously, and datapath registers that need no reset have
none. Every ready, valid and acknowledge output is forced low by its domain's
``rst_sync`` output, which asserts at once. No port therefore accepts or offers a
transfer from the first clock edge after its reset asserts (DR-06). The
register port keeps its own copies of the link and eclk resets, two more
``rst_sync`` on rclk (``u_cfg_regs.u_lnk_rst_copy``, ``u_cfg_regs.u_emu_rst_copy``)
that assert with the domain's reset, so that a request meeting a reset of any
length is never passed to the domain. The reset synchronizers
(``u_lnk_rst_sync``, ``u_emu_rst_sync``, ``u_cfg_rst_sync``, the two copies and the
two inside ``clk_root``) and the enable chains of the root multiplexer are the
only flops left out of scan. In mode shift ``test_mode`` bypasses the reset
synchronizers.

3.2 Flush handshake
-------------------

Every queue that spans the link and eclk domains (Q_REQ, Q_RWD, Q_RSP and both
crossing FIFOs) is emptied on both sides when either domain is reset, together
with ``wdata_buf``, ``rdata_buf`` and the link-side staging. A pointer that is
cleared to zero does not move by a Gray step, so a synchronizer can catch it
half changed. To avoid acting on such a sample, each reset crosses to the other
domain as a level of its own, through a synchronizer that it enters no later
than the first pointer change. The read side needs two more cycles from a
pointer to an offer, so it stops offering and consuming before a half-changed
sample could reach a port. The handshake ends when the halves on both sides are
empty, their pointers have passed the synchronizers, and both domains are out
of reset. After a link reset ``lnk_ll_up`` therefore also waits for an emulator
reset in progress.

Resets empty whole messages only, so a header is never paired with another
message's line. The eclk side keeps two counts across a link reset for this
purpose: the S2M headers and lines still owed to each other, and the responses
owed by the emulator to requests it has taken (SR-1, SR-2).

3.3 Link reset alone
--------------------

When ``rst_lnk_n`` falls, the link ``rst_sync`` output asserts, and ``lnk_tx_valid``
and ``lnk_ll_up`` fall at once. The link domain's synchronous resets act on the
next edges. Within three falling edges of the selected clock its enable clears
and the link clock stops low, after at least two cycles of reset. The eclk side
is held by the flush within three eclk cycles. When ``rst_lnk_n`` rises, the enable
chain restarts the clock low, and the link ``rst_sync`` holds the domain in reset
for two more cycles. The synchronous resets act in those two cycles, which
also covers power-up, when the clock never ran cleanly under reset. The flush
handshake then ends and ``lnk_ll_up`` rises, before any INIT flit is exchanged
(SR-3). Sequence numbers, the retry buffer, credits, viral and the link-domain
registers restart. The eclk side finishes or drops the messages that the reset
split, drops the late answers to requests taken before the reset, and offers no
new M2S header until those answers are in. The outcome at the ports is given in
the interface specification, section 7.

3.4 Emulator reset alone
------------------------

The eclk domain restarts and the host link stays up. The spanning queues,
``wdata_buf``, ``rdata_buf``, the M2S staging and the S2M transmit staging are
emptied, whole messages only. An S2M data group whose header flit is already
chosen for the link is completed from ``rdata_buf``, because the link framing
owes its data flits. M2S messages that arrive during the reset and its flush are
dropped with their lines, and their credits are returned as if they had been
delivered. The link domain sees the reset through ``q_flush`` and sets
``viral_tx``, because requests in flight are lost. Only an emulator reset that
starts while the link is up does so, and the resets at power-up raise no
viral.

3.5 Register-port reset alone
-----------------------------

Only the register port and its handshakes restart. The configuration copies
live in the link and eclk domains and are kept.

4 Units and pipeline
====================

Each unit is one module in one file. Macros, clock gates and synchronizers sit
behind wrappers (``sram_*``, ``clk_gate``, ``sync_bit``, ``rst_sync``). The units are
listed in data-flow order in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Clock
     - Function
   * - ``lnk_rx``
     - link
     - input register at the pins, CRC-16 check (``crc16``), registered result
   * - ``ll_ctrl``
     - link
     - expected sequence, acknowledgment count, retry state, credits both
       ways, initialization, viral
   * - ``rx_unpack``
     - link
     - slot decode, M2S Req and RwD headers, data flits into 512-bit lines
   * - ``m2s_stage``
     - link
     - one staging buffer of 16 headers per M2S class, up to four writes and
       one read a cycle
   * - ``hdr_queue`` (x3)
     - two
     - Q_REQ, Q_RWD, Q_RSP, each a pair of two-clock 128x64 macros, 128
       entries of 128 bits
   * - ``wdata_buf``
     - link
     - M2S write data, 64 lines in two 64x256 macros, line poison in flops
   * - ``xfifo`` (x2)
     - two
     - line-wide asynchronous FIFO, ``XFIFO_DEPTH`` entries of 512 data and 4
       poison bits
   * - ``emu_m2s``
     - eclk
     - M2S header and data channels, class alternation, poison on every beat
   * - ``emu_s2m``
     - eclk
     - S2M header and data channels, beats into lines, owed-response count,
       stale drop
   * - ``q_flush``
     - two
     - flush handshake between link and eclk
   * - ``rdata_buf``
     - link
     - S2M read data, 64 lines in two 64x256 macros
   * - ``tx_sched``
     - link
     - choice of the next flit: data group, INIT, retry control, replay, S2M
       messages under host credits, LLCRD, idle
   * - ``tx_pack``
     - link
     - slot packing, header fields, CRC-16 generation, output register at the
       pins
   * - ``retry_buf``
     - link
     - 256 flits of 512 bits in four 256x128 macros, two register stages each
       way
   * - ``clk_root``, ``clk_dft_mux``
     - all
     - link root multiplexer, test multiplexers of eclk and rclk
   * - ``cfg_regs``
     - rclk
     - register file behind the request and acknowledge port, handshakes into
       the link and eclk domains

The acknowledgment path is budgeted in link cycles, counting the cycle in which
a flit is valid at ``lnk_rx_flit`` as cycle 0. The stages are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Edge
     - Register
     - Content
   * - 1
     - R0
     - received flit at the pins
   * - 2
     - R1
     - CRC result and flit
   * - 3
     - R2
     - expected sequence, acknowledgment count and retry state, a loop of one
       cycle
   * - 4
     - T1
     - next flit chosen, header fields filled
   * - 5
     - T2
     - CRC, with the late header fields folded in by linearity
   * - 6
     - T3
     - output register, flit valid at ``lnk_tx_flit`` in cycle 6

Three cycles of the nine are left for wire stages. The loop at R2 takes the
registered CRC result and cannot be pipelined, so ``ll_ctrl`` is placed at the
notch corner between ``lnk_rx`` and ``tx_pack``. The late fields (viral,
acknowledgment and credits) are bits 4 to 21 of the flit header. Their CRC
contribution is added at T2, so that they can be chosen in T1 without a CRC
tree in the loop.

5 Memories and queues
=====================

5.1 Macros
----------

The 14 macros are listed in the following table. Their Liberty views are
typical only, so sign-off derates them by 10%, and figures that rest on them
are estimates. The testbench uses the project's own models of the three macros,
written from their LEF and Liberty pins, in which a write replaces the word.

.. list-table::
   :header-rows: 1
   :widths: 24 22 8 16 12 18

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Clocks
   * - retry buffer
     - fakeram_256x128
     - 4
     - 16.72 x 84.0
     - 5,617.9
     - link
   * - M2S write data
     - fakeram7_64x256
     - 2
     - 33.25 x 46.8
     - 3,112.2
     - link
   * - S2M read data
     - fakeram7_64x256
     - 2
     - 33.25 x 46.8
     - 3,112.2
     - link
   * - Q_REQ, Q_RWD, Q_RSP
     - fakeregfile_128x64
     - 6
     - 8.36 x 33.6
     - 1,685.4
     - write and read clock
   * - total
     -
     - 14
     -
     - 13,527.7
     -

Q_REQ and Q_RWD carry M2S headers from the link clock to eclk. Q_RSP carries
NDR and DRS headers from eclk to the link clock in arrival order. An entry holds
a 96-bit header in its low bits. The data macros are exactly 512 bits wide, so
the four poison bits of each line are kept in flops beside them. The retry
buffer holds at most 255 unacknowledged flits, so that full and empty differ
with 8-bit sequence numbers.

5.2 Port sharing in the data buffers
------------------------------------

Each data macro has one address port. In ``wdata_buf`` the receive side writes
first, because it cannot stall. A read waits at most four link cycles, because
a header flit separates data groups of at most four lines. In ``rdata_buf`` the
rare writes from the crossing FIFO come first. The transmit side reads at least
one line ahead of the data flit that needs it, so that a write costs no
transmit cycle and the data flits of a group still leave back to back. Without
this read-ahead the S2M throughput figure would fall below one flit per cycle.

5.3 Staging depth and credit window
-----------------------------------

A slot holds at most one M2S header, so one flit can bring four headers of a
class while its queue macro takes one write a cycle. The staging buffer of each
M2S class absorbs that burst. The credit window of a class equals its staging
depth, and a credit is returned when a header moves from staging into the queue
macro. Staging therefore never overflows, and the macro fills behind it while
the emulator stalls.

The depth follows from the credit loop, which must stay filled at the
emulator's drain of one header per eclk cycle (4 ns). The block's share of the
loop is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Link cycles
   * - header flit at the pins to the checked flit at R2
     - 3
   * - slot decode, header written into staging
     - 1
   * - move into the queue macro, behind up to three headers of the same flit
     - 1 to 4
   * - credit counted and chosen at T1
     - 2
   * - T2 and T3 to the pins
     - 2
   * - block share
     - 9 to 12

A window of W credits keeps the queue fed while the whole loop takes at most
W x 4 ns. With W = 16 the loop may take 64 ns. The block's share is at most
24 ns in func16 and 12 ns in func32, which leaves 40 ns and 52 ns for the host
side (both PCS crossings and the host link layer). A window of 8 would leave
8 ns in func16, too little for two PCS crossings. The depth and window are
therefore 16 per class, which also covers the burst of four headers from one
flit.

5.4 RwD credits and write-data lines
------------------------------------

An RwD credit also needs a line in ``wdata_buf`` that no other credit owes. An
RwD credit is returned only while the lines occupied plus the lines owed stay
below 64. Lines are owed to RwD credits the host holds and to headers whose data
has not landed. Credits are released one a cycle, so that several headers
moving in consecutive cycles never count the same free line (DR-08). In the
failing case, 63 lines are held and four RwD headers move into Q_RWD in four
cycles. Only the first gets its credit back, and the other three wait for lines
to leave ``wdata_buf``.

5.5 Crossing FIFO depth
-----------------------

``XFIFO_DEPTH`` is the sizing parameter of the block, legal from 4 to 12 and 8 at
the start. Its pointers count modulo twice the depth in a cyclic Gray code, so
every depth in the range is legal. The least depth that the rate needs follows
from the pointer round trip of the M2S FIFO, which is written on the link clock
and read on eclk at one line per four eclk cycles (16 ns). The steps are given
in the following table, with each two-flop synchronizer counted at up to three
cycles of its destination clock.

.. list-table::
   :header-rows: 1
   :widths: 52 10 10 14 14

   * - Step
     - Clock
     - Cycles
     - func16 (ns)
     - func32 (ns)
   * - last beat taken, read pointer registered
     - eclk
     - 1
     - 4
     - 4
   * - read pointer through the synchronizer
     - link
     - 3
     - 6
     - 3
   * - space seen, ``wdata_buf`` read (address, macro, register)
     - link
     - 3
     - 6
     - 3
   * - line written into the entry, write pointer registered
     - link
     - 1
     - 2
     - 1
   * - write pointer through the synchronizer
     - eclk
     - 3
     - 12
     - 12
   * - entry seen, beat 0 offered
     - eclk
     - 1
     - 4
     - 4
   * - round trip
     -
     -
     - 34
     - 27

Each entry spends one line time (16 ns) being read and one round trip being
refilled, so the reader never waits when DEPTH x 16 ns is at least 16 ns plus
the round trip. The least depth is 1 + 34/16 = 3.1 lines in func16 and
1 + 27/16 = 2.7 lines in func32. Rounded up, func16 needs 4 entries. A
``wdata_buf`` read that waits four cycles behind writes adds 8 ns in func16 and
still gives 3.6, so 4 holds. The S2M FIFO is written on eclk from a line
register in ``emu_s2m``, which adds a line of buffering, and needs fewer entries.
The depth is set after the first synthesis within the range, never below 4, so
that placed cells come nearest 50,000.

6 Floorplan and pins
====================

6.1 Outline
-----------

The outline is an L. The bounding box is W wide and H high with W = 2H, and the
top-right W/2 x H/2 is the notch for the PCS. The die is drawn as a polygon,
and the core is the same L inset by the core margin m (1.08 um). The size
follows from 52% starting utilization, counting the synthesized cells at the
size of their scan flops and the macros over the L-shaped core:

.. code-block:: text

   A_total = A_cells + A_macros
   A_core(H) = (2H - 2m)(H/2 - 2m) + (H - 2m)(H/2)
   H = least multiple of 0.54 um (two rows) with A_core(H) >= A_total / 0.52
   W = 2H

H is a multiple of two rows so that the notch edge falls on a row boundary.
The floorplan script reads the areas from the netlist. The first estimate and
the figures of the final netlist (depth 4, 47,200 cells) are compared in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - First estimate
     - Final netlist
   * - A_macros
     - 13,528 um2
     - 13,528 um2
   * - A_cells
     - 9,172 um2
     - 9,949 um2
   * - A_total
     - 22,700 um2
     - 23,477 um2
   * - A_core needed
     - 43,654 um2
     - 45,148 um2
   * - H and W
     - 172.80 um and 345.60 um
     - 176.04 um and 352.08 um
   * - notch
     - 172.80 um x 86.40 um
     - 176.04 um x 88.02 um
   * - A_core of the L
     - 43,675 um2
     - 45,349 um2
   * - die area (bounding box)
     - 59,720 um2
     - 61,980 um2

6.2 Placement
-------------

The floorplan follows the data flow, as shown in the following sketch (not to
scale). The host side sits along the notch, the emulator side along the
bottom edge, and the buffers between them.

.. code-block:: text

   y=H  +------------------------------+
        | retry_buf (4 x 256x128,      |
        | top of the left leg)         |
        |                     tx_pack  |<- lnk_tx_* on the notch's vertical edge
        |                     tx_sched |
        |  rdata_buf  Q_RSP   ll_ctrl  |          notch (PCS)
  H/2   |                              +--------------------------------+
        |  xfifo S2M     lnk_rx  rx_unpack  m2s_stage                   |<- lnk_rx_* on
        |                wdata_buf  Q_REQ  Q_RWD  xfifo M2S             |   the notch's
        |  emu_s2m                                emu_m2s               |   horizontal edge
  y=0   +---------------------------------------------------------------+
       x=0                            x=W/2                            x=W
  left edge: cfg_*, rclk, rst_cfg_n, scan_*, test_mode, sclk
  bottom edge: emu_s2m_* under the left half, emu_m2s_* under the right, eclk, rst_emu_n

``ll_ctrl`` sits at the notch corner, where the R2 loop meets both flit buses and
the clock root. The 84 um retry macros do not fit the upper part of the left
leg (H/2 high) with their halo, so they stand along the top edge of the left
leg and cross into the bottom leg where needed. The data macros and the header
queues stand in a row along the bottom leg, set back from the bottom edge by a
strip for the eclk logic and the emulator pins. The 512-bit replay, retry
write, write data and read data paths cross the block through a register stage
at each end.

ASAP7 fakeram pins are all on one long edge on M4. Macros are placed in R0 or
MY only, with their pins facing the logic that uses them, a 2 um halo, and
channels sized for their pins.

If a later step cannot read a polygon die, the fallback is the bounding box with
placement, routing and grid blockages over the whole notch, pins at explicit
locations on the notch's inner edges, and an L-shaped abstract (a LEF OVERLAP
polygon) for integration (DR-13).

6.3 Pin plan
------------

The pins are placed by edge as given in the following table. Pins on
horizontal edges use the vertical layers and pins on vertical edges the
horizontal ones.

.. list-table::
   :header-rows: 1
   :widths: 26 52 10 12

   * - Edge
     - Pins
     - Count
     - Layers
   * - notch, horizontal inner edge (W/2 long)
     - ``lnk_rx_valid``, ``lnk_rx_flit``
     - 529
     - M5, M7
   * - notch, vertical inner edge (H/2 long)
     - ``lnk_tx_valid``, ``lnk_tx_flit``, ``lnk_tx_ready``
     - 530
     - M4, M6
   * - notch inner corner
     - ``lclk32``, ``lclk16``, ``pcs_rate16``, ``rst_lnk_n``, ``lnk_retrain``,
       ``lnk_rate16_sel``, ``lnk_ll_up``, ``lnk_retrain_req``
     - 8
     - as the edge
   * - bottom edge (W long)
     - ``emu_m2s_*`` under the right half, ``emu_s2m_*`` under the left, ``eclk``,
       ``rst_emu_n``
     - 464
     - M5, M7
   * - left edge (H long)
     - ``cfg_*``, ``rclk``, ``rst_cfg_n``, ``scan_*``, ``test_mode``, ``sclk``
     - 116
     - M4, M6

The vertical inner edge is the tightest. At the first estimate it is 86.4 um
long and holds 265 pins per layer, one pin every 0.33 um (about seven M4 or
five M6 tracks). The order along each notch edge is
written by the pin script and becomes the PCS pin order.

7 Power grid and IR drop
========================

Signals use M1 to M7, and M8 and M9 carry the grid. The grid has M1 and M2
rails along the rows, M5 and M6 straps, and M8 and M9 straps whose M9 shapes are
the block's supply pins. The macros get finer M5 straps over their M4 supply
pins. Nothing is drawn in the notch.

Static IR drop is held to 2% per rail, which is 14 mV on VDD and 14 mV on VSS
at the nominal 0.70 V. In a hierarchy this limit would be shared out between
the levels, because their drops add. This block is flat and takes all of it,
measured from its own M9 pins. The analysis takes 3.0 mW for each 256x128 and
64x256 macro and 1.0 mW for each 128x64 macro, which is 30 mW for the 14
macros, and the cell power from the workload run's activity. The drop is shared
out as a target of 5 mV from the M9 pins down to M6, 5 mV in the M5 and M6
straps, and 4 mV in the rails and vias to the cells.

8 Clock trees
=============

The link tree is built from ``clk_root`` at the notch corner with bounded skew.
Its targets are 80 ps skew and 350 ps insertion in each rate, and 25 ps between
the rates at the host port registers, because the PCS budget is fixed. The tree
behind ``u_merge`` is shared, so the difference between the rates comes from the
two gated branches and the slew of the two PCS clocks. The two branches use the
same cells, and the two clock pins sit beside them at the corner with equal
wire lengths. The eclk and rclk trees are held to 80 ps skew.

Each macro clock pin is driven by a buffer of its own, fed from an ungated net
and scheduled ahead of the registers that write into the macro. Hold on the
macro inputs is 50 ps in the macro views and 55 ps after derating, which a
clock level with the launching registers meets only with a delay cell on each
of the 1,912 link-side macro inputs. The pin comes ahead by the setup slack
into the macro less 60 ps, and by at most 35 ps at SS (about 23 ps at FF), so
that the link tree stays within its 80 ps skew with the macros counted. This
departs from the first answer to DR-14, which kept the macro pins in the
balanced set and budgeted about 2,200 delay cells for them.

The port budgets count from the register nearest the mean arrival of each
clock, and the timer gives the path from that reference no common-path credit.
Every input therefore needs about a tenth of the tree's insertion as data
delay on top of the 10 ps hold uncertainty, and more where its register comes
after the reference. The hooks after the tree and on global routes move the
leaves of input registers that trail the reference up the tree, and put a
delay cell ahead of output register leaves that lead it. Hold repair waits for
global routes and touches only the ends that miss the margin. The hold cells
of each layout are counted by group in its run record.

In shift every tree runs on sclk, which enters on the left edge. Built as a
data net, its way to the link root at the notch corner arrived 300 ps after the
eclk and rclk roots, and every path between the trees failed hold. The hook
after the tree rebuilds that feed as a clock and delays the eclk and rclk
branches to match. Since the link tree's arrival moves by up to 60 ps
between the placement estimate and global routes, those delay cells are
trimmed again on global routes.

9 Scan and clock gating
=======================

Scan is full. Flops are swapped to SDFH after the floorplan and stitched by
location after a first global placement into 16 chains, each within one clock
tree (link, eclk or rclk). The chains are shared out between the trees in
proportion to their scan flops, at least one for each tree, and are balanced
within a tree. Shift runs at 10 ns on sclk through the test multiplexers.
``scan_en`` gets a buffer tree. The flops left out of scan are listed in
section 3.1.

Clock gates are ICG cells behind ``clk_gate``, with the test enable on
``scan_en``, on every wide register bank (crossing FIFO entries, line registers,
staging entries and configuration registers).

10 Verification
===============

10.1 Protocol models
--------------------

The link retry protocol and the ``ll_ctrl`` pipeline are model-checked in Murphi
by ``make model``, outside CI, at the smallest sizes at which requests collide.
The models were written alongside the first RTL, and the rules they forced
(the retry number, idles before RETRY_ACK, the LLCRD threshold, the reserved
retry-buffer entry, the refreshed acknowledgment of replayed flits and the
cancelled RETRY_ACK at Recovery) were put into the interface specification and
then into the RTL and the testbench. The message model can corrupt any flit,
control flits included, or lose flits inside Recovery, and treats a message that
a state does not expect as an error. The pipeline model follows ``ll_ctrl``
cycle by cycle with its tables, the retry buffer's read latency and the idle
fill before a replay. Both check that no flit is lost or duplicated, that order
holds and that nothing deadlocks. The four runs, their sizes and state counts,
what they leave out and each counterexample are given in the protocol model
results. Every run ended without error, each under five minutes.

10.2 Testbench
--------------

A reference model predicts the emulator-port sequence of each class from the
host's messages, and the host-bound sequence from the emulator's. The
self-checking testbench is written from the interface specification by someone
other than the RTL's author. It has twenty-one runs, selected by ``+test=NAME``,
as listed in the following table. Every run starts from reset, and its PCS model
moves flits only while ``lnk_ll_up`` is high. An entry may name several runs
separated by commas (``+test=emu_stall,window_room``). They then run one after
another in one simulation, each started from a full restart of the block and of
every testbench object, with its own watchdog. Sign-off takes at most twelve
entries, and the table lists the runs in the order of the twelve in
``design.json``. The reset_cfg run is given ``+then=test_mode`` and goes on into
test mode once its traffic has drained.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Covers
   * - workload
     - sustained M2S and S2M traffic, the throughput figures, the activity
       for power
   * - retry_replay
     - CRC errors and replay, a second error inside a replay with
       acknowledgments pending
   * - retry_answer_race
     - the host's RETRY_ACK held in the PCS and let go 28 to 48 cycles after
       the block's RETRY_REQ with RETRY_TIMEOUT 40, across the cycle in which
       the retry timer chooses its resend, each message delivered once
   * - retry_timer_send
     - the retry timer started by the RETRY_REQ taken at the pins with
       RETRY_TIMEOUT 1, 2 and 24 and RETRY_LIMIT 0 to 3, a request held 5 or
       12 cycles at the pins, ``lnk_retrain_req`` within one cycle of
       RETRY_TIMEOUT after the last request
   * - retry_lost
     - a corrupted RETRY_REQ and a corrupted RETRY_ACK, the retry timer,
       ``lnk_retrain_req``
   * - ack_latency
     - acknowledgment latency without contention in both rates
   * - retry_number_wrap
     - no answer to an earlier request ending a later wait, the block's
       RETRY_ACK offered into Recovery and withdrawn there, the host's
       RETRY_ACK held in the PCS across Recovery or through a whole series
       with RETRY_LIMIT 4, 5 and 7 written, RETRY_LIMIT read back as at most 3
   * - rate_change
     - ten rate switches under sustained traffic, no flit lost or duplicated
   * - emu_stall
     - an indefinite emulator stall with the link alive and per-class order,
       ``wdata_buf`` filled to 63 lines with four-header flits, credit return
       while the host waits
   * - window_room
     - the host silent and the emulator's answers let go one at a time until
       data groups wait at 253 and 254 unacknowledged flits, one retry-buffer
       entry always left for an LLCRD
   * - ctrl_short_reset
     - a LINK_CTRL write raised around link resets of 8 to 21 ns, the write
       lost and the reset value read back, no viral flit after it
   * - ctrl_write_in_reset
     - a LINK_CTRL write raised just after an rclk edge inside 49 link resets
       of 8 to 20 ns at seven phases against rclk, 36 of which end before the
       rclk edge that first samples ``cfg_req``, the write acknowledged and
       lost, LINK_CTRL read as 0x0000_0380 with ``viral_tx`` clear and no viral
       flit after each reset
   * - reset_link
     - ``rst_lnk_n`` alone in mid-traffic in each rate, a transfer offered as it
       asserts and an access in the first cycle after, ``lnk_ll_up``, late
       responses dropped, headers and lines split by the reset
   * - reset_emu
     - ``rst_emu_n`` alone in mid-traffic, the link up, viral to the host, no
       half messages
   * - viral_after_emu_reset
     - ``emu_m2s_viral`` back within 4 eclk cycles of emulator resets of 16,
       60 and 116 ns with ``viral_rx`` set, both cleared by a link reset
   * - emu_read_in_reset
     - an EMU_STATUS read raised just after an rclk edge inside 35 emulator
       resets of 16 to 28 ns at five phases against rclk with ``viral_rx``
       set, 19 of which end before the rclk edge that first samples
       ``cfg_req``, the read returning 0 and m2s_viral read back as 1 after
       each reset
   * - reset_cfg
     - ``rst_cfg_n`` alone during register traffic, the register map. Then
       test mode: all three resets held while ``test_mode`` rises, sclk on
       the link root and the eclk and rclk test multiplexers with the
       functional clocks running, outputs moving only on sclk, input or
       reset edges, traffic and register accesses on sclk, sclk stopped in
       mid-traffic, reset pulses around the synchronizers with sclk stopped
   * - poison_viral
     - poison on every path end to end, viral both ways
   * - idle_viral
     - IDLE flits in place of a RETRY_ACK and replay cancelled by Recovery
       while ``lnk_tx_ready`` is held low, their viral bit following
       ``viral_tx`` with it clear and with it set by force_viral
   * - random
     - random traffic, stalls and CRC errors, seed 1
   * - random2
     - as random with seed 2 in func16

10.3 Figures
------------

The testbench prints the figures in the following table as ``FIGURE`` lines.
The goals are the specification's.

.. list-table::
   :header-rows: 1
   :widths: 26 58 16

   * - Figure
     - Meaning
     - Goal
   * - link_flits_per_kcycle
     - 1000 x the lesser of two rates of protocol flits (IDLE, INIT, LLCRD
       and retry flits not counted), each over link cycles from its first
       counted flit to its last, with ``lnk_tx_ready`` high and no replay. M2S:
       flits received back to back while the host spends the credits it
       holds, every message then delivered at the emulator port. S2M: flits
       sent after Q_RSP and ``rdata_buf`` were filled while host credits were
       withheld and then released without limit.
     - at least 1000
   * - emu_beats_per_kcycle
     - 1000 x the lesser of M2S and S2M data beats over eclk cycles from the
       first counted beat to the last, with lines queued and the emulator
       ready
     - at least 1000
   * - ack_latency_cycles
     - largest acknowledgment latency seen without contention, in both rates
     - at most 9

10.4 Project scripts
--------------------

The project's own scripts measure what sign-off does not, as listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Script
     - Measures
   * - clock tree report (``clock_tree.tcl``)
     - link tree skew and insertion per mode from the one routed database,
       the difference between the modes at the host port registers, eclk and
       rclk skew
   * - area and flavour report (``area_vt.py``)
     - utilization over the L-shaped core, SLVT share
   * - scan shift simulation (``scan_shift.py``)
     - a pattern shifted through every chain
   * - four-state reset simulation
     - no control output unknown after reset, from power-up
   * - clk_root unit test (``clk_root_tb``)
     - no pulse at the multiplexer output shorter than 0.5 ns, over rate
       switches and over link resets asserted at every phase of either clock
   * - floorplan check in CI
     - utilization, keep-outs, pin sides, macro orientation, chains and
       routing layers against this specification

11 References
=============

.. [CMP] PCIe / UCIe / CXL / CCIX 深度对比:物理状态机 · 软件配置流程 ·
   通信协议核心 (an in-depth comparison of PCIe, UCIe, CXL and CCIX: physical
   state machines, software configuration flow and protocol core).

.. [THESIS] Compute Express Link Optimization for Low Latency (master's
   thesis).
