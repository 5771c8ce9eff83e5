.. ============================================================================
.. integration.rst  Integration notes for the chip
.. ============================================================================

=================================
Anglesey-CXLSA Integration Notes
=================================

1 Block
=======

Anglesey-CXLSA is the CXL.mem link-layer speed adapter of one host port. It is
a flat hard block in ASAP7 with an L-shaped outline. The bounding box is W wide
and H high with W = 2H, and the top-right W/2 x H/2 is a notch for the PCS hard
block. The first estimate is H = 172.80 um and W = 345.60 um. The final size
comes from the synthesized netlist as the specification derives it. The block
has 1,647 signal pins. Both flit buses sit on the two inner edges of the notch,
the emulator port on the bottom edge and the register and scan ports on the
left edge. Signals use M1 to M7, and the supply pins are the M9 straps.

2 Hand-off views
================

The Makefile builds the views in the following table into the build output.
They all come from the one routed database.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - layout of the block merged with the kit cells and the macros
   * - LEF
     - abstract with the L-shaped outline, drawn as an OVERLAP polygon inside
       the rectangular bounding box, signal pins on M4 to M7 at the edges,
       supply pins on M9 and obstructions over the L only. The notch is free
       for the PCS.
   * - Liberty
     - one timing model per sign-off corner (SS at 0.63 V and 100 C, and FF),
       with arcs to the pins on lclk32, lclk16, eclk and rclk
   * - Netlist
     - flat gate-level Verilog with the scan chains
   * - SPEF
     - parasitics of the routed block, one file per corner
   * - SDC
     - constraints of each mode (func32, func16, shift)
   * - PCS pin order
     - order of the flit pins along the notch edges (section 3)

3 PCS pin order
===============

The order of the ``lnk_rx_*`` pins along the horizontal inner edge of the notch
and of the ``lnk_tx_*`` pins along its vertical inner edge is written by the pin
script into the build output (``pcs_pin_order.csv``) and delivered with these
notes. The PCS adopts it. The clocks, ``pcs_rate16``, ``rst_lnk_n`` and the link
status pins sit at the inner corner. The exact order and pin positions are
filled in by that step when the floorplan is final.

4 Port drivers and loads
========================

The constraints drive every input except the clocks with a mid-size cell,
BUFx4_ASAP7_75t_L, which is the kind of cell that the PCS or a chip-level
repeater places at the far end of a pin. Its input capacitance is 0.55 fF and
its maximum load 184 fF. At SS with a 5 ps input transition it gives about
18 ps of output transition into 3 fF and about 37 ps into 10 fF.

The output loads follow from the cell and wire at the far end. The kit's
extraction settings give about 0.17 fF per um of signal wire, and the input
pin of a flop or buffer is about 0.6 fF (0.59 fF for the D pin of
DFFHQNx1_ASAP7_75t_L). The loads are derived in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 40 16 18

   * - Pins
     - Assumption at the far end
     - Derivation
     - Load
   * - notch edges and corner (``lnk_*``)
     - the PCS places its first cell on each pin within 12 um of the shared
       edge
     - 0.6 + 12 x 0.17 = 2.6 fF
     - 3 fF
   * - bottom edge (``emu_*``)
     - the chip places a repeater within 50 um of each pin
     - 0.6 + 50 x 0.17 = 9.1 fF
     - 10 fF
   * - left edge (``cfg_*``, ``scan_*``)
     - as the bottom edge
     - 0.6 + 50 x 0.17 = 9.1 fF
     - 10 fF

The chip must keep these assumptions, or the constraints must be given its own
figures before sign-off.

5 Clocks
========

The clock requirements are given in the following table. The PCS clocks enter
at the notch corner, eclk on the bottom edge, and rclk and sclk on the left
edge.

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
       is released, because the flush handshake needs it before ``lnk_ll_up``
       can rise
   * - rclk
     - 100 MHz
     - asynchronous, running while the register port is used
   * - sclk
     - 100 MHz
     - scan shift only

The root multiplexer adds no pulse shorter than 0.5 ns to the link clock, but it
passes the PCS clocks' own phases unchanged, so the PCS must keep their duty
cycle. The host port budgets (350 ps in func32, 700 ps in func16) are measured
against the clock at the block's ``lclk32`` and ``lclk16`` pins. Inside, the
insertion delay to the host port registers is at most 350 ps (a target) and
differs between the two rates by at most 25 ps. The PCS's fixed budget rests on
that match. The emulator port budget is 1.8 ns and the register port budget
5.5 ns, each against its own clock. The PCS follows the rules of the host port
and of the rate change given in the interface specification (sections 4.1 and
4.8).

6 Resets
========

Each domain has its own active-low reset (``rst_lnk_n``, ``rst_emu_n``,
``rst_cfg_n``), asserted asynchronously and released inside the block through
two flops of the domain's clock. The chip's reset logic has these obligations:

* hold each reset low for at least four periods of the slowest clock of its
  domain (8 ns for ``rst_lnk_n``, counted on lclk16),
* at power-up, hold all three low while lclk32 and lclk16 run for at least
  three periods each, so that the root multiplexer comes out of reset known,
* release the three resets in any order, knowing that ``lnk_ll_up`` rises only
  once both ``rst_lnk_n`` and ``rst_emu_n`` are high,
* keep ``test_mode`` low in the functional modes.

A link reset alone stops the link clock low and takes the host link down through
``lnk_ll_up``. The PCS keeps the host link out of L0 while ``lnk_ll_up`` is low and
brings it up once ``lnk_ll_up`` rises, which happens before any initialization
flit. The other outcomes of a reset of each domain alone are given in the
interface specification, section 7.

7 Modes
=======

The block closes all three modes on one layout. The static settings of each
mode are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func32
     - 0
     - 0
     - lclk32 drives the link tree, eclk and rclk their own trees
   * - func16
     - 0
     - 0
     - lclk16 drives the link tree, eclk and rclk their own trees
   * - shift
     - 1
     - 1
     - sclk drives every tree through the test multiplexers

Both PCS clocks are present in every mode, because each clocks its own
synchronizers in the root multiplexer. The 16 scan chains run from
``scan_in[15:0]`` to ``scan_out[15:0]``, each within one clock tree. Their lengths
come from the scan report of the final netlist.

8 Power and IR drop
===================

The block is fed through its M9 straps. The specification holds static IR drop
inside the block within 2% per rail, measured from those pins, with 3.0 mW for
each 256x128 and 64x256 macro and 1.0 mW for each 128x64 macro (30 mW for the 14
macros) and the cell power from the workload's activity. The block is flat, so
the whole 2% is spent inside it. In the chip the drops of the levels add, and
the chip's grid up to the block's M9 pins needs a share of its own on top of
the block's.
