.. ============================================================================
.. integration.rst  Integration notes for the chip
.. ============================================================================

=================================
Anglesey-CXLSA Integration Notes
=================================

1 Block
=======

Anglesey-CXLSA is the CXL.mem link-layer speed adapter of one host port. It is
a flat hard block in ASAP7 with 14 SRAM macros and an L-shaped outline. The
bounding box is 352.08 um wide and 176.04 um high, and its top-right quarter,
176.04 um x 88.02 um, is the notch for the PCS. The block has 1,647 signal
pins. Both flit buses sit on the two inner edges of the notch, the emulator
port on the bottom edge, and the register and scan ports on the left edge.
Signals use M1 to M7, and the supply pins are the M9 straps. Nothing of the
block lies in the notch. The flit pins end on its two edges, and section 2.6
gives how far the block's other metal stays from each edge on each layer.

The layout is shown below. Registers take the colour of their unit, the
other cells are grey, the clock nets are blue, and each row of pins is marked
by a ruler outside the cells.

.. image:: layout.png
   :width: 600

2 Hand-off views
================

2.1 Views
---------

Every view is built from the one routed database by ``make views``, except
the link tree report, which ``make tree-report`` builds from the same
database. That database is release 1.2's layout with the two ECOs of
section 4.4, the notch ECO of section 2.6, the link-layer ECO of section
4.5 and the register ECO of section 4.6 applied to it in turn, the release
1.8 layout. The views are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File in ``build/views``
     - Content
   * - database
     - ``cxlsa.odb``, ``cxlsa.def``
     - routed block in the router's own database, and as DEF for other tools
   * - GDS
     - ``cxlsa.gds``
     - layout merged with the kit cells and the macros, with the L as its
       outline (layer 235/0)
   * - LEF
     - ``cxlsa.lef``
     - abstract with the L outline as an OVERLAP polygon inside the bounding
       box, signal pins on M4 to M7 at the edges, supply pins on M9, and
       obstructions over the L
   * - Liberty
     - ``lib/cxlsa_MODE_CORNER.lib``
     - one timing model for each mode (func32, func16, shift) at each corner
       (slow, typical, fast), with the block's clock tree and derates in its
       arcs
   * - boundary SDC
     - ``lib/cxlsa_MODE_CORNER.sdc``
     - port constraints of a top that holds that timing model: clocks,
       drivers, loads, budgets against the clock at the port, and the bounds
       of section 2.4
   * - netlist
     - ``cxlsa.v``
     - flat gate-level Verilog with the scan chains
   * - SPEF
     - ``spef/cxlsa_CORNER.spef``
     - parasitics of the routed block, one file for each corner
   * - SDC
     - ``sdc/cxlsa_MODE.sdc``
     - constraints of each mode as the timer holds them, self-contained
   * - PCS pin order
     - ``pcs_pin_order.csv``
     - order of the flit pins along the notch edges (section 3)
   * - link tree report
     - ``link_tree.rst``
     - insertion, skew, leaves and host port register arrivals per rate
       (section 4.3)

2.2 How the views are made
--------------------------

Each Liberty model is written in a timer session of its own, with one mode
and one corner loaded, because with several corners loaded a model takes the
slow corner's clock-to-output at every corner. The slow corner is SS at
0.63 V and 100 C, the typical corner TT at 0.70 V and 25 C, and the fast
corner FF at 0.77 V and 0 C, each from the kit's libraries of the three
threshold flavours. The session reads the mode's constraints with the
``set_driving_cell`` lines turned off, because a driving cell on the clock
ports would be counted into every arc. The build fails if the constraints
that the model saw still hold a driving cell.

The timer writes the setup and hold arcs of a model with the block's derates,
but its clock-to-output arcs, input-to-output arcs and clock tree paths
without them. The build therefore scales their delay tables by 0.95 (early)
and 1.05 (late) after the model is written. Every arc then gets 6 ps of
margin: the setup, hold, recovery and removal arcs 6 ps more, the late output
arcs 6 ps more and the early ones 6 ps less. The margin covers two
differences between a model and the routed block. The timer that writes the
models puts the block's clock paths about 1.4 ps shorter than the sign-off
timer, and a model's pin capacitance leaves out the resistance of the net
behind the pin, so the driver at a clock or data port is faster at the top
than in the block. Together they made the models up to 6.0 ps optimistic at
the host flit ports before the margin (run record "Run 28: hand-off timing
models and abstract against the routed block").

The boundary SDC beside each model is written from the routed block at that
model's corner by the timer of the sign-off command. It holds the mode's
clocks, uncertainties, drivers, loads and port case analysis as the block's
constraints give them. Each port budget counts in the block from the clock
arrival at a reference register, which a model no longer has, so the file
gives it against the clock at the port with that register's arrival added:
the late arrival to a ``-max`` delay and the early one to a ``-min`` delay.
An input delay grows by the arrival and an output delay shrinks by it.

The SDC of each mode is written by the timer after it has read the mode's
constraints in the slow session, so that every budget is resolved into plain
numbers and reference pins. The build fails if the file sources another file,
and it reads the file alone from an empty folder and fails unless the slacks
equal those of the mode's own session.

The PCS pin order is read from the routed block, not from the pin script. The
sign-off compares the committed copy with the one built.

2.3 What the views rest on
--------------------------

The views carry the following assumptions, which the chip's own analysis must
keep or replace.

* The SRAM macros have typical views only. Every path into or out of a macro
  is timed on those views with a 10% derate at every corner, so every figure
  through a macro is an estimate, in the Liberty models as well as in the
  block's own slacks.
* The kit has one set of extraction rules, so the three SPEF files hold the
  same parasitics. They are named by corner so that a chip flow can read one
  with each Liberty set.
* The Liberty models include the block's derates (5% on cells and nets, 10% on
  the macros). A chip flow that derates the block's arcs again counts them
  twice, which errs on the safe side.
* The models hold no exception. The bounds that touch a port are carried by
  the boundary SDC (section 2.4), which a chip flow must read with the
  models or replace by its own.
* A model holds one arc for each pin and clock, so a pin that reaches
  registers with different clock arrivals is timed with some pessimism.
* The ports are driven and loaded as section 6.2 gives. The Liberty models
  leave the driving cell out and take the load from the chip.

2.4 Bounds at the ports
-----------------------

The block's constraints bound some port paths with ``set_max_delay
-ignore_clock_latency`` and no hold check (section 6.1). Such a bound counts
from the clock edge at the registers, while a model's arcs hold the clock
tree, so a model under the bound as written is optimistic by the tree's
insertion. The models therefore hold plain setup arcs for these pins, and
the boundary SDC gives each covered port a bound of its own. At an input the
bound is less the latest capture clock arrival among the port's registers.
At an output it is less the reference register's arrival in the output delay
and plus the earliest launch clock arrival. The bounds of the block's
constraints that touch a port are listed in the following table, with their
values for a model at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 22 16 30 32

   * - Ports
     - Mode
     - Block's bound
     - Bound for the model, slow corner
   * - ``emu_s2m_viral``
     - func32, func16
     - 2.8 ns and 3.8 ns to the link clock
     - 2,522.6 ps to lclk32 in func32
   * - ``pcs_rate16``
     - every mode
     - 1 ns
     - 702.9 ps to lclk32, 703.2 ps to lclk16
   * - ``rst_lnk_n``, ``rst_emu_n``, ``rst_cfg_n``
     - func32, func16
     - 1, 4 and 10 ns
     - 720.1 and 732.6 ps (lclk32, lclk16), 3,770.7 ps (eclk), 9,854.8 ps
       (rclk) in func32
   * - resets
     - shift
     - 10 ns
     - 9,623.9 to 9,625.1 ps to sclk, and 9,580.7 ps to the seven outputs
       that a reset clears in test mode
   * - ``scan_in[13]`` to ``scan_in[15]``
     - func32, func16
     - 1 link period from the link clock to rclk or eclk
     - 855.4, 770.0 and 773.8 ps in func32
   * - ``scan_out[13]`` to ``scan_out[15]``
     - func32, func16
     - 1 link period from rclk or eclk to the link clock
     - 837.7, 929.6 and 935.3 ps in func32

The exact commands for every mode and corner are in the boundary SDC files.
The false paths for hold from the same ports and between the clocks are kept
there as written. A path that ends on a multiplexer input that the mode turns
off, such as each reset's path to its synchronizer's bypass, is not in any
model.

2.5 How the views were checked
------------------------------

The project's script ``signoff/scripts/timing_models.py`` compares each of the
nine timing models with the routed block. It times a top that holds one
instance of the model under the model's boundary SDC, with no derate on the
model. It times the routed netlist with its parasitics under the mode's own
constraints, which hold the block's derates, at the same corner. Both
sessions run in the timer of the sign-off command. The script then compares
the worst setup and hold slack through every port, and a model passes when
its slack exceeds the block's by at most 1.0 ps at every port. The
differences per port group over the nine models, block slack less model
slack, are given in the following table (run record "Run 32: root edge
match restored in the notch ECO"). A positive figure is
pessimism of the model, and the least figure is negative where the model is
optimistic.

===============  =====  ======  ==========  ===========  ==========
Ports            Check  Slacks  Worst (ps)  Median (ps)  Least (ps)
===============  =====  ======  ==========  ===========  ==========
``lnk_rx_*``     setup  4,761   6.7         4.9          3.6
``lnk_rx_*``     hold   4,761   5.8         4.5          0.0
``lnk_tx_*``     setup  4,770   6.4         4.7          2.0
``lnk_tx_*``     hold   4,770   6.4         5.0          1.6
other ``lnk_*``  setup  36      6.4         4.8          2.0
other ``lnk_*``  hold   36      6.4         5.0          2.7
``emu_m2s_*``    setup  2,079   110.7       5.8          1.2
``emu_m2s_*``    hold   2,079   7.0         5.9          3.1
``emu_s2m_*``    setup  2,079   92.7        5.7          5.4
``emu_s2m_*``    hold   2,073   11.1        5.6          1.8
``cfg_*``        setup  711     14.9        6.0          5.7
``cfg_*``        hold   711     21.0        5.7          4.8
scan             setup  306     10.4        4.9          0.0
scan             hold   270     6.5         4.6          -0.6
resets           setup  27      14.5        8.1          5.9
``pcs_rate16``   setup  9       11.5        10.0         9.0
===============  =====  ======  ==========  ===========  ==========

Every group is pessimistic by about the 6 ps margin. The groups that are
more than 10 ps pessimistic at their worst have the following causes.

* ``emu_m2s``, ``emu_s2m`` and ``cfg``: the pin reaches many registers and
  the model keeps one arc for it. In shift the 454 registers behind
  ``emu_m2s_hdr_ready`` differ by up to 77 ps in capture clock arrival and
  the 57 behind ``emu_s2m_dat_valid`` by 64 ps. In func32 the 40 registers
  behind ``cfg_req`` differ by 57 ps in capture clock and by 191 ps in data
  arrival.
* ``resets`` and ``pcs_rate16``: the bounds of section 2.4 take the latest
  capture clock among a port's registers.
* ``scan`` setup: the unbuffered scan inputs ``scan_in[13]`` to
  ``scan_in[15]``, whose bounds of section 2.4 take the latest capture clock.

Every port is within the 1.0 ps bound in every model. The most optimistic
figure is 0.62 ps, in hold at ``scan_in[1]`` in shift at the slow corner.
Up to release 1.5 the models were up to 7.8 ps optimistic in hold at
``scan_in[2]`` to ``scan_in[11]`` and ``scan_en``, whose nets ran up to
117 um (7 to 22 fF) from the pin to the first cell, a delay of the port's
driver that a model's lumped pin capacitance can't carry. Each of these
ports now has a buffer at the pin (section 2.6), and the models are up to
1.7 ps pessimistic there. The host flit ports, whose nets are 7.6 fF at
most, are covered by the margin.

The latency that a model gives at a clock port is the port driver's delay
plus its clock tree path tables at that driver's slew. A chip balances its
clock tree to that latency, so the earliest and the latest latency of each
clock must each lie within 6 ps of the block's earliest and latest register
arrival, the margin that every arc of the model already carries. Registers of
both clock edges count, as in the model's tables. The worst difference is
2.4 ps, for lclk16 in func16 at the slow corner, and the link clock's latest
is 344.1 ps in func32 and 343.6 ps in func16, against 345.5 and 346.1 ps at
the block's registers (run record "Run 32: root edge match restored in the
notch ECO").

The script ``signoff/scripts/abstract_check.py`` compares the LEF with the
routed DEF and the GDS. Every pin's name, direction, use, layer and
rectangles, the size and the L outline agree, and the obstructions on M1 to
M9 together with the pins cover every shape that the GDS draws on each of
those layers. No shape of the GDS, on any layer or datatype, lies inside
the notch. The PCS pin order equals the routed pins, which sign-off checks.

2.6 Notch clearance and scan pin buffers
----------------------------------------

The PCS hard block stands in the notch, so no metal of the block may lie
inside it. Up to release 1.5 the VSS grid reached 0.117 um over the notch's
lower edge (81 shapes, 20.3 um2: the M6 strap at y = 87.849 to 88.137 um
and the ends of 16 M5 straps with their vias), because the grid's keep-out
started 0.20 um inside the notch to leave room for the pins on its edges.
The notch ECO of release 1.6 (run record "Run 30: notch clearance and scan
pin buffer ECO") cut that strap back to x = 175.84 um and the M5 straps to
y = 87.82 um, so every supply shape keeps 0.20 um from both edges, and
removed the vias under the strap's removed part. The static IR drop stayed
as it was (section 8.2). The same ECO put one BUFx4f buffer at each of
``scan_in[2]`` to ``scan_in[11]`` and ``scan_en``, 0.8 to 6.9 um from the
pin. The only placed cell it moved is the lclk32 tree's first buffer, which
restores the root's edge match (section 4.4).

The least distance of the block's drawing from each notch edge, measured on
the hand-off GDS by the abstract check, is given in the following table.
The pins of the two flit buses end on the edges (the lower edge holds the
``lnk_rx`` pins on M5 and M7, the left edge the ``lnk_tx`` pins on M4 and
M6), and the wires into them come within 0.049 um of the lower edge on M3
to M5. The PCS must keep its own metal on each layer at least the layer's
spacing minus that gap from the edge, or abut pin to pin.

=====  ===============  ==============  ===============  ==============
Layer  Lower edge,      Lower edge,     Left edge,       Left edge,
       shapes on it     least gap (um)  shapes on it     least gap (um)
=====  ===============  ==============  ===============  ==============
M1     none             1.071           none             1.080
V1     none             1.071           none             1.089
M2     none             0.846           none             0.337
V2     none             0.846           none             0.342
M3     none             0.055           none             0.342
V3     none             0.060           none             0.342
M4     none             0.060           269              0.181
V4     none             0.060           none             0.192
M5     268              0.049           none             0.192
V5     none             0.308           none             0.192
M6     none             0.308           266              0.181
V6     none             0.308           none             0.328
M7     264              0.297           none             0.328
V7     none             6.844           none             1.652
M8     none             6.340           none             1.608
V8     none             6.407           none             over 10
M9     none             0.800           none             over 10
=====  ===============  ==============  ===============  ==============

A new layout must start the grid's keep-out at the notch edge and buffer the
scan inputs at their pins, so that the ECO is not needed again.

3 PCS pin order
===============

The order of the ``lnk_rx_*`` pins along the horizontal inner edge of the
notch and of the ``lnk_tx_*`` pins along its vertical inner edge is read from
the routed block and delivered with these notes as ``doc/pcs_pin_order.csv``.
Its first line names the script that generates it, and a reader skips lines
that begin with ``#``. Each following row gives the port, the edge
(``notch_horizontal`` or ``notch_vertical``), the layer and the pin centre in
um from the die origin. The rows run along each edge from the inner corner
outward. ``lclk32``, ``lclk16`` and ``pcs_rate16`` sit within 3 um of the inner
corner on the horizontal edge, and ``rst_lnk_n``, ``lnk_retrain`` and
``lnk_rate16_sel`` within 3 um of it on the vertical edge. The 1,067 rows
cover every port that faces the PCS, and the generator fails if one of them
leaves the notch edges.

4 Clocks
========

4.1 Clock requirements
----------------------

The clock requirements are given in the following table. The PCS clocks enter
at the inner corner of the notch, eclk on the bottom edge, and rclk and sclk on
the left edge.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Clock
     - Frequency
     - Requirement
   * - lclk32
     - 1.0 GHz
     - from the PCS with 50% duty, running whenever the PCS is powered,
       during rate changes and resets included
   * - lclk16
     - 500 MHz
     - as lclk32. The two are logically exclusive at the root multiplexer
   * - eclk
     - 250 MHz
     - asynchronous, running whenever either the link or the emulator reset
       is released, because the flush handshake needs it before
       ``lnk_ll_up`` can rise
   * - rclk
     - 100 MHz
     - asynchronous, running while the register port is used
   * - sclk
     - 100 MHz
     - scan shift only, with ``test_mode`` high

The root multiplexer stops the old clock low and starts the new one low, so it
adds no pulse shorter than 0.5 ns. The rising and falling edges of lclk32
leave the root less than 0.1 ps apart at both corners (section 4.4), so it
passes the PCS clocks' own phases to that amount, and the PCS must keep
their duty cycle.

4.2 Rate select and Recovery
----------------------------

The rate changes only while the PCS holds the link in Recovery, in the
following order.

1. The PCS raises ``lnk_retrain`` and moves no flit either way.
2. The PCS changes ``pcs_rate16`` with both PCS clocks running.
3. The root multiplexer switches the link tree to the other clock, in about
   15 ns. ``lnk_rate16_sel`` equals ``pcs_rate16`` within 40 ns.
4. The PCS lowers ``lnk_retrain`` only after ``lnk_rate16_sel`` equals
   ``pcs_rate16``.
5. At the falling edge of ``lnk_retrain`` both sides request a retry, and
   traffic resumes with no flit lost or duplicated.

``pcs_rate16`` must not change while ``lnk_retrain`` is low. The PCS reads
``lnk_rate16_sel`` and ``lnk_retrain_req`` only while ``lnk_ll_up`` is high.
Sequence numbers, the retry buffer, credits and queues are kept across the
switch, and the emulator port is not affected. The full rules are in the
Anglesey-CXLSA Interface Specification, sections 4.1 and 4.8.

4.3 Link tree
-------------

The host port budgets count from the clock as it arrives at the block's
registers, not from the clock pins. Each mode's constraints take the
register nearest the mean arrival of its clock as reference pin, so the PCS's
350 ps in func32 and 700 ps in func16 start at the block's internal clock
edge. The arrivals below place that edge against the clock at the pins.

The link tree was measured by ``make tree-report`` on the register ECO
database of release 1.8, which gave every figure of release 1.7 again (run
records "Run 34: link-layer ECO on the notch ECO's block" and "Run 37:
register reset copies on the link ECO's block"). Arrivals are late, with the mode's derates, from
the clock pin to each clock pin of the tree. Insertion and skew are given in
the following table.

======  ======  ==========  ==============  =============  =========
Corner  Mode    Clock pins  Insertion (ps)  Earliest (ps)  Skew (ps)
======  ======  ==========  ==============  =============  =========
slow    func32  16,478      345.8           284.5          61.2
slow    func16  16,478      346.3           285.1          61.2
fast    func32  16,478      222.5           176.0          46.5
fast    func16  16,478      222.5           176.0          46.6
======  ======  ==========  ==============  =============  =========

The specification's limits are 350 ps of insertion and 80 ps of skew in each
rate. The mean arrivals at the host port registers are given in the following
table. R0 registers take ``lnk_rx_*`` and T3 registers drive ``lnk_tx_*``.

======  =========  =====  ================  ================  ===============
Corner  Registers  Count  func32 mean (ps)  func16 mean (ps)  Difference (ps)
======  =========  =====  ================  ================  ===============
slow    R0         528    327.1             327.6             -0.6
slow    T3         528    331.1             331.6             -0.6
fast    R0         528    206.3             206.3             +0.0
fast    T3         528    208.1             208.1             +0.0
======  =========  =====  ================  ================  ===============

No host port register differs between the rates by more than 0.6 ps at the
slow corner, and every difference rounds to 0.0 ps at the fast corner,
against the limit of 25 ps, so the PCS can keep one fixed budget for both
rates. The earliest clock pins are
those of the SRAM macros, which are scheduled ahead of the registers that
write into them to meet the macros' hold without delay cells.

4.4 Root and tree ECOs
----------------------

The root multiplexer of release 1.2 was built from an AND2 per clock, an OR2
and an AO22 for the scan clock, and passed a rising edge of lclk32 up to
11.6 ps sooner than a falling one. The ECO of release 1.3 replaced these by
NAND2 stages in pairs on the routed 1.2 database (run record "Run 24: NAND2
link clock root as an ECO"). The ECO of release 1.4 works on the routed 1.3
database (run record "Run 26: matched root and tree ECO on the root ECO
database"). It gives the root the masters and places whose rounded edge
delays sum to the same at both corners, speeds the latest link tree branches
to bring the insertion back under 347.4 ps, and adds five hold buffers. The
root cells are given in the following table, all in the ``u_clk_root``
level of the netlist.

=================  ===============  ===============================  ===================================
Instance           Release 1.2      Release 1.3                      Release 1.4
=================  ===============  ===============================  ===================================
``u_gate32``       AND2x2, SLVT     NAND2x1, LVT, same place         NAND2xp67, LVT, same place
``u_gate16``       AND2x2, SLVT     NAND2x1, LVT, same place         NAND2xp67, LVT, same place
``u_merge``        OR2x2, SLVT      NAND2xp67, SLVT, same place      NAND2xp5, SLVT, same place
``u_func_gate``    none             NAND2x1, SLVT, above the AO22    NAND2xp5, LVT, beside ``u_test_mux``
``u_scan_gate``    none             NAND2x2, SLVT, below the AO22    NAND2x2, SLVT, two sites left
``u_test_mux``     AO22x2, SLVT     NAND2x1, SLVT, above the AO22    unchanged, with its output net
=================  ===============  ===============================  ===================================

The other cells that release 1.4 changes or adds are given in the following
table.

=================================  =================  ===================  ===========================
Instance                           Release 1.3        Release 1.4          Reason
=================================  =================  ===================  ===========================
``clkbuf_2_0__f__022093_``         BUFx24, SLVT       BUFx16f, SLVT        faster at its load, over
                                                                           11,430 link sinks
``u_retry_buf/u_a_gate/u_icg``     ICGx1, SLVT        ICGx2, SLVT          latest link branch
``u_retry_buf/u_w1_gate/u_icg``    ICGx1, SLVT        ICGx2, SLVT          latest link branch
``u_retry_buf/u_w2_gate/u_icg``    ICGx1, SLVT        ICGx2, SLVT          latest link branch
``match_hold_1`` to ``_5``         none               BUFx2, RVT           hold in shift at FF on
                                                                           ``lnk_rx_flit[31]``,
                                                                           ``lnk_rx_flit[72]``,
                                                                           ``scan_in[4]`` and
                                                                           ``emu_s2m_dat_data[51]``
=================================  =================  ===================  ===========================

The instance and pin names that the mode constraints use are kept. Only the
changed cells were legalized (four of them moved a few sites), and only the
nets on their pins were routed again. The pins, their order and the outline
are those of release 1.2. In shift, sclk passes two NAND2 stages of the root
where it passed the AO22.

In release 1.4 the timer put the rising edge of lclk32 at the root output
0.086 ps ahead of the falling one at the slow corner and 0.066 ps ahead at
the fast corner, and the delays of the SDF, each rounded to the netlist
simulation's 0.1 ps step, added up to the same for both edges at both
corners, so every phase at the root output was 0.5000 ns in that
simulation.

The notch ECO of release 1.6 cut the supply grid 0.9 um from the lclk32
pin. That took 0.015 fF off the lclk32 input net, and the rounded sums came
one step apart at both corners (run record "Run 31: release 1.6, make
signoff from a fresh clone"). The same ECO therefore moves the lclk32 tree's
first buffer ``clkbuf_0_lclk32`` 22 sites (1.188 um) left in its row, which
routes the lclk32 input net and the net from that buffer to ``u_gate32``
again. Of 26 places routed and measured, three gave equal rounded sums at
both corners, and this one keeps each delay of the path farthest from a
rounding boundary (run record "Run 32: root edge match restored in the notch
ECO"). The root cells keep the masters and places of release 1.4. The timer
now puts the rising edge 0.099 ps ahead at the slow corner and 0.075 ps
ahead at the fast corner, and every phase at the root output is again
0.5000 ns in the netlist simulation.

The match has no margin, because the limit is exactly half the period and
the bench's source has exactly 50% duty: a source that is not, another
routing of the root nets or another time step gives phases a fraction of a
picosecond shorter. A delay of the path that moves by 0.003 ps can already
change the rounded sums.

4.5 Link-layer ECO
------------------

Release 1.7 mends seven defects of the link layer and the register port by
an ECO on the notch ECO's database (run record "Run 34: link-layer ECO on
the notch ECO's block"). The block takes on a netlist of the patched RTL
with the layout's scan chains, so cells and wires that compute the same
signals stay and the new logic is placed and routed beside them. The root
cells keep their masters and places and the root's clock nets their wires,
and the timer puts the rising edge 0.099 ps ahead at the slow corner and
0.074 ps ahead at the fast one. The netlist simulation gives 0.5000 ns for
every phase at the root output at both corners. For the PCS the behaviour
at the host port changes as the Interface Specification now states: a
RETRY_ACK offered when ``lnk_retrain`` rises becomes an IDLE, RETRY_LIMIT
holds 0 to 3, and the host must keep to the same retry rules (section 4.5
of the specification).

4.6 Register ECO
----------------

Release 1.8 gives the register port copies of the link and eclk resets that
assert with those resets, by an ECO on the link ECO's database (run record
"Run 37: register reset copies on the link ECO's block"). The change is made
cell by cell beside the old synchronizers: 18 cells come, 2 go, and repair
adds 22 slew buffers. No other cell moves, and the clock root cells and
nets keep their wires. For the chip only the register port's answers
change, as section 6.1 of the Interface Specification states: a request
that meets a link or eclk reset of any length reads 0 or is lost, and is
still acknowledged.

4.7 Other budgets
-----------------

The emulator port budget is 1.8 ns against eclk and the register port budget
5.5 ns against rclk, each counted like the host ports from the mean arrival at
the registers of its clock.

5 Resets
========

5.1 Reset order
---------------

Each domain has its own active-low reset (``rst_lnk_n``, ``rst_emu_n``,
``rst_cfg_n``), asserted asynchronously and released inside the block through
two flops of the domain's clock. The chip's reset logic has the obligations
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Obligation
   * - every reset
     - held low for at least four periods of the slowest clock of its domain
       (8 ns for ``rst_lnk_n``, counted on lclk16, 16 ns for ``rst_emu_n`` and
       40 ns for ``rst_cfg_n``), while the clocks of the other domains keep
       running
   * - power-up
     - all three resets held low while every functional clock runs, lclk32 and
       lclk16 for at least three periods each, so that the root multiplexer
       comes out of reset known
   * - release
     - in any order. ``lnk_ll_up`` rises only once both ``rst_lnk_n`` and
       ``rst_emu_n`` are high
   * - functional modes
     - ``test_mode`` and ``scan_en`` held low

5.2 Each reset alone
--------------------

What each reset does alone is given in the following table. The outcome at
every port is given in the interface specification, section 7.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - ``rst_lnk_n``
     - ``lnk_tx_valid`` and ``lnk_ll_up`` fall at once and the PCS takes the
       host link out of L0. The link clock stops low after two to four
       cycles. Within three eclk cycles the emulator port's valids and
       readies are low
     - the link clock restarts, and within 100 ns of the later of the rises
       of ``rst_lnk_n`` and ``rst_emu_n``, with eclk running, ``lnk_ll_up``
       rises before any initialization flit. Sequence numbers, retry buffer,
       credits, viral and the link registers restart. Responses owed to requests taken before the reset
       are dropped
   * - ``rst_emu_n``
     - the eclk outputs go low from the first eclk edge and the host link
       stays up. Flits sent from 12 link cycles on carry viral. M2S messages
       not yet taken are dropped and their credits returned
     - within 100 ns the S2M readies rise and M2S messages are offered again
   * - ``rst_cfg_n``
     - ``cfg_ack`` falls at once and a request in progress is abandoned. A
       write in progress may or may not take effect
     - ID and SCRATCH hold their reset values. LINK_CTRL in the link domain is
       kept

6 Ports
=======

6.1 Budgets by mode
-------------------

The port budgets of each mode are given in the following table. Every
clocked port has a minimum delay of 0 and is checked for hold, and the
asynchronous inputs are bounded instead. The budgets count from the mean
clock arrival at the registers, as section 4.3 explains.

.. list-table::
   :header-rows: 1
   :widths: 20 18 14 48

   * - Ports
     - Mode
     - Clock
     - Input and output budget
   * - ``lnk_*``
     - func32
     - lclk32
     - 350 ps
   * - ``lnk_*``
     - func16
     - lclk16
     - 700 ps
   * - ``emu_*``
     - func32, func16
     - eclk
     - 1.8 ns
   * - ``cfg_*``
     - func32, func16
     - rclk
     - 5.5 ns
   * - ``scan_in``, ``scan_out``
     - func32, func16
     - link clock
     - as the host ports, to keep the chain ends timed while idle
   * - every data port, ``scan_en`` included
     - shift
     - sclk
     - 2.0 ns, a fifth of the sclk period at each end
   * - ``pcs_rate16``
     - every mode
     - none
     - asynchronous, bounded by 1 ns to both synchronizer chains
   * - resets
     - func32, func16
     - none
     - asynchronous, bounded by one period of the fastest clock they reach
       (1, 4 and 10 ns)
   * - resets
     - shift
     - sclk
     - 2.0 ns from the tester, bounded by 10 ns

In func32 and func16, ``test_mode`` and ``scan_en`` are held at 0 and are not
timed. ``emu_s2m_viral`` keeps its eclk budget and enters a link synchronizer
within 1.8 ns plus one link period.

6.2 Drivers and loads
---------------------

The constraints drive every input, the clocks included, with a
BUFx4_ASAP7_75t_L and load every output with 4 fF, in every mode. The
BUFx4_ASAP7_75t_L stands for the cell that the PCS or a chip repeater places
at the far end of a pin. The output load is that cell's input pin (0.53 fF in
the kit's slow library) at the end of 20 um of wire at the platform's
0.173 fF per um, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 26 44 18 12

   * - Pins
     - Assumption at the far end
     - Derivation
     - Load
   * - notch edges (``lnk_*``)
     - the PCS places its first cell on each pin within 20 um of the shared
       edge
     - 0.53 + 20 x 0.173
     - 4 fF
   * - bottom edge (``emu_*``)
     - the chip places a repeater within 20 um of each pin
     - 0.53 + 20 x 0.173
     - 4 fF
   * - left edge (``cfg_*``, ``scan_*``)
     - as the bottom edge
     - 0.53 + 20 x 0.173
     - 4 fF

The chip must keep these assumptions, or give the constraints its own figures
before sign-off.

7 Scan
======

Scan is full. Every flop except the reset synchronizers (the register port's
copies of the link and eclk resets and their samples among them) and the
enable chains of the root multiplexer is a scan flop, stitched by location into 16 chains,
each within one clock tree. ``test_mode`` high selects sclk on every tree and
bypasses the reset synchronizers. ``scan_en`` high shifts the chains and opens
every clock gate. Shift runs at 100 MHz on sclk, and the tester holds the
resets during shift.

The chains were traced from ``scan_in`` to ``scan_out`` through the routed
netlist of the run record "Run 16: hand-off views and link tree per rate",
and the scan shift script gave the lengths of the layout of release 1.7
(run record "Run 34: link-layer ECO on the notch ECO's block"), whose ECO
kept every chain in its order, took two flops out and put twelve new link
flops into chain 12. The register ECO of release 1.8 left every chain as it
was. The lengths are given in the following table.

=========  =====  =====  ==========
Chains     Tree   Flops  Inversion
=========  =====  =====  ==========
0          link   1,265  inverted
1 to 11    link   1,266  none
12         link   1,268  none
13         rclk   88     none
14         eclk   1,801  inverted
15         eclk   1,801  inverted
=========  =====  =====  ==========

The chains hold 20,149 scan flops, every scan flop of the block. One load
takes 1,801 sclk cycles (18.0 us). A chain with an odd number of flops
delivers the complement of what was shifted in, since each scan flop takes
its neighbour's inverted output. Chains 0, 14 and 15 do so, which the test
program must allow for.

8 Power and IR drop
===================

8.1 Power
---------

Sign-off estimated 86.5 mW for the block at the typical corner, with the
activity of the testbench's workload run, on the layouts of releases 1.7
and 1.8 (run records "Run 34: link-layer ECO on the notch ECO's block" and
"Run 37: register reset copies on the link ECO's block"). Of the 86.4 mW of
release 1.6, sign-off gave
73.3 mW to the macros and 4.5 mW to the clock nets (run record "Run 32: root
edge match restored in the notch ECO"). The specification sets 3.0 mW for each
256x128 and 64x256 macro and 1.0 mW for each 128x64 macro as the analysis
input.

8.2 IR drop
-----------

The block is fed through its M9 straps. The specification holds static IR
drop inside the block within 2% per rail, 14 mV at the nominal 0.70 V,
measured from those pins with the power of section 8.1. Sign-off measured
1.29% (9.0 mV) on VDD and 1.10% (7.7 mV) on VSS, both at the response queue
macro ``u_q_rsp/u_mem_hi``, on the release 1.8 layout as on those of
releases 1.4, 1.6 and 1.7 (run records "Run 30: notch clearance and scan
pin buffer ECO", "Run 32: root edge match restored in the notch ECO", "Run
34: link-layer ECO on the notch ECO's block" and "Run 37: register reset
copies on the link ECO's block"). The notch ECO's cut of the VSS straps at
the notch left both figures as they were. The block is flat and spends the whole 2% itself. In
the chip the drops of the levels add, so the chip's grid up to the block's M9
pins needs a share of its own on top of the block's.

9 Estimates
===========

The following figures are estimates and must be read as such.

* Slack through the SRAM macros, and the Liberty arcs that it feeds, rest on
  typical-only views with a 10% derate.
* The macro power rests on the macro views and the specification's figures,
  not on a model of the macros, and so does its share of the IR drop.
* The three SPEF files hold one extraction, so no view shows a spread of the
  wires between corners.
* The figures of sections 4.3, 4.6, 7 and 8 come from the layout of
  release 1.8 (run record "Run 37: register reset copies on the link ECO's
  block"), those of sections 2.5, 2.6 and 4.4 from the layout of release
  1.6 unless a figure names a later release. They are renewed with every
  new layout.
