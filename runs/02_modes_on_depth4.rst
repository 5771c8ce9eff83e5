.. ============================================================================
.. 02_modes_on_depth4.rst  First depth-4 layout timed in every mode
.. ============================================================================

================================================
Run 02: first depth-4 layout timed in every mode
================================================

The depth-4 netlist (47,094 cells, 20,158 registers) was taken to GDS with
the flow as it stood, which repaired timing in func32 alone. The floorplan
script sized the die at 352.08 x 176.04 um (L core 45,349 um2 at 52%). The
routed block was then read in one session for each mode and corner, with
its extracted parasitics.

func16 missed setup by 103 ps in the path-delay group on ``lnk_tx_valid``.
The link reset forces that output and ``lnk_ll_up`` low combinationally from
its synchronizer's clear. The 1000 ps bound that the reset port takes for
the clear pins also covered the outputs, and the 700 ps output delay of
func16 left 300 ps. These two outputs are now bounded from ``rst_lnk_n`` by
one link period less the output delay, as every link output is. func32
keeps its 650 ps there, and func16 gets 1300 ps.

Shift missed hold by 418 ps at the slow corner, with these endpoints at the
fast corner:

.. code-block:: text

   u_cfg_regs/u_lnk_xreq_sync/stage[0]$_DFF_P_/D   405.0  162.1  -242.9
   u_rdata_buf/g_mem[1].u_mem/u_macro/wd_in[130]   456.0  215.6  -240.4
   u_rdata_buf/g_mem[1].u_mem/u_macro/wd_in[204]   456.0  216.8  -239.2

In shift every tree runs on sclk, so the paths between the trees become
same-clock paths, and the flow had never repaired them. Their skew came
from the scan clock feed. sclk enters on the left edge, and placement had
buffered its 200 um way to the link root at the notch corner as a data net
(an HB1xp67 port buffer and two inverters). sclk reached the link root at
538 ps at the slow corner, and the eclk and rclk roots at 221 ps and 252 ps,
so the link registers were clocked some 300 ps after the others.

The following table gives the worst slack by mode in ps (setup at the slow
corner, hold at the worse corner), with the func16 bound already changed.

========  =========  ========  ===========
Mode      Setup WNS  Hold WNS  Hold TNS
========  =========  ========  ===========
func32    +92.5      +7.1      0
func16    +308.4     +7.1      0
shift     +644.9     -418.2    -230,120
========  =========  ========  ===========

Decided: repair must see all three modes at once, and the scan clock feed
must be built so that the three trees meet in shift (run 03). The shift
constraints now hold ``scan_en`` high, as the plan's mode table says. The
kit's SDFH checks on D are conditioned on SE low, so sign-off then times the
chains through SI alone. The router's own timer ignores those conditions
and still times D in shift, so the flow's repair covers more than sign-off
needs.

The hold repair added 3,669 cells in func32. The link tree was estimated at
280 to 309 ps after the tree step. Clock tree figures, sign-off and the
scan simulation were not run on this layout.
