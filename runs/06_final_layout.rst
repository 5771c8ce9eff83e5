.. ============================================================================
.. 06_final_layout.rst  Final depth-4 layout with the scan_en tree kept
.. ============================================================================

===============================================
Run 06: final depth-4 layout, scan_en tree kept
===============================================

``make final`` rebuilt the block from the committed files after the
scan_en tree was made dont_touch (run 05) and the M5 to M8 supply via
stacks were cut to six rows. The netlist had 47,200 cells (20,168
registers). The die is 352.08 x 176.04 um with the notch 176.04 x 88.02 um
at the top right, and the block reached GDS in 744 s. The scan_en tree kept
its 1,024 BUFx4f, 128 BUFx6f and 18 BUFx12f cells through every repair.

Repair after the tree added 3,690 hold cells for 2,496 endpoints, and
repair on global routes 2,016 more for 203 endpoints, mostly on the
read data macro inputs. Global routing had no overflow before repair and
4 edges over by one track after it, which detailed routing cleared with no
violation. The ECO took the routed hold slack from -3.5 ps to +7.4 ps, and
setup from +105.6 ps to +102.4 ps.

The per-mode sessions on the final database gave the following slack in
ps, with TNS 0 in every mode and corner.

=========  ===========  ===========  ===========  ===========
Mode       Setup, slow  Setup, fast  Hold, slow   Hold, fast
=========  ===========  ===========  ===========  ===========
func32     +102.2       +334.1       +37.4        +12.0
func16     +305.2       +371.3       +37.4        +12.0
shift      +630.8       +763.2       +29.2        +7.4
=========  ===========  ===========  ===========  ===========

The block has 60,731 placed cells without taps and 67,622 with the 6,891
taps, and 14 macros. SLVT cells are 4.3% of the cells.

The constraints changed while this layout ran: the bound from rst_lnk_n
to lnk_tx_valid and lnk_ll_up was dropped, because sign-off does not trace
the synchronizer's asynchronous clear and it matched no path there. The
routed sessions and sign-off read the constraints without it.

The project's own scripts passed on this layout (4 of 4): link insertion
335.0 ps at most and skew 34.2 ps at the slow corner, 25.3 ps of eclk and
23.4 ps of rclk skew, 0.8 ps between the modes at the host port registers,
53.27% starting utilization, and all 16 chains shifted through. The quick
sign-off passed slack (63 items), placement, grid, macros and routing, and
failed electrical again on 10 pins in each mode at SS:

.. code-block:: text

   fail slew/func32/SS: 10 pins over; worst u_tx_pack/u_t1_gate/u_icg/SE 0.4501 ns (at most 0.32)

The clock gates' test enables hung below the kept tree on HB1xp67 and
INVx1 cells that repair had put there. With scan_en held in every mode, no
repair timed those nets either. The shift constraints now leave scan_en
free, as before run 02 (run 07).
