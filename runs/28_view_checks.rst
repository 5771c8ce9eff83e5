.. ============================================================================
.. 28_view_checks.rst  Hand-off views against the routed block
.. ============================================================================

====================================================================
Run 28: hand-off timing models and abstract against the routed block
====================================================================

Chip integration times the block through its Liberty models and places it
through its LEF and GDS, and none of these views had been compared with the
routed block. This run adds two checks on the release 1.4 database and
corrects the views where they disagreed. The layout and the block's own
constraints are unchanged.

Timing models
=============

``signoff/scripts/timing_models.py`` times, for each of the nine models, a
top that holds one instance of the model under that model's boundary SDC,
and the routed netlist with its parasitics under the mode's constraints, at
the same corner and in the timer of the sign-off command. It compares the
worst setup and hold slack through every port, 3,273 slacks in func32 and
func16 and 3,280 in shift, and fails where a model's slack exceeds the
block's by more than 1.0 ps. The nine models with nine block sessions took
under 3 minutes on 9 of 15 cores.

The first comparison used the release 1.4 models with a boundary SDC that
held the block's exceptions as written. The models were optimistic by up to
452 ps, for three causes.

* The model writer puts the block's derates into the setup and hold arcs
  but not into the clock-to-output, input-to-output and clock tree path
  arcs. At ``lnk_tx_flit[0]`` (func32, slow) the model's late arc was
  495.9 ps and the block's path from the clock port, past the port's driver,
  520.6 ps, a ratio of 1.050. ``flow/scripts/model_derate.py`` now scales those tables by 0.95
  and 1.05.
* The bounds with ``-ignore_clock_latency`` on ``pcs_rate16``, the resets,
  ``emu_s2m_viral`` and the scan ports of rclk and eclk chains count from the
  clock edge at the registers, while the model's arcs hold the tree. The
  model was optimistic by about the tree's insertion (291.3 ps at
  ``pcs_rate16`` in func32 and 452.3 ps at ``rst_emu_n`` in shift, both at
  the slow corner). ``flow/scripts/boundary_sdc.tcl`` now writes a bound
  for each covered port, less the latest capture clock arrival at an input,
  and at an output less the reference register's arrival and plus the
  earliest launch clock arrival. The timer drops an output delay's
  reference pin under such a bound, which the second term undoes.
* The three resets' worst paths in func32 and func16 end on the bypass
  input of their synchronizer's test multiplexer, which the mode turns off
  and which no model holds. The check judges those inputs by their clocked
  ends and lists the others.

With these fixes and no margin, the models were still optimistic by up to
6.0 ps at the host flit ports and 13.8 ps at the scan inputs, in both cases
at inputs whose nets to the first cell are long (``lnk_rx_flit[475]``
7.2 fF, ``scan_in[8]`` 19.0 fF, 117 um). The flat session puts the port
driver's delay into such a net at 32.2 ps at ``scan_in[8]`` (hold, func32,
slow), and the top with the model's lumped 20.1 fF pin at 24.8 ps. The model
writer's timer also puts the clock path to the reference register
``u_retry_buf/a_data[426]$_DFF_P_/CLK`` 1.4 ps shorter than the open timer
does from the routed netlist (328.9 against 330.3 ps). The views now carry 6 ps of margin on every
arc, which covers the 6.0 ps found at the host flit ports. The
boundary SDC is written by the sign-off timer, because the model writer's
timer resolves an output delay's reference pin with the early arrival and a
27.2 ps common-path credit, where the sign-off timer takes the late arrival
and no credit.

The worst optimism of each model at each step is given in the following
table, in ps.

=========  ===========================  ===================  ==================
Model      Release 1.4 views            Derates and bounds   With 6 ps margin
=========  ===========================  ===================  ==================
func32 SS  291.3 ``pcs_rate16``         11.0 ``scan_in[8]``  5.0 ``scan_in[8]``
func32 TT  213.8 ``pcs_rate16``         9.5 ``scan_in[2]``   3.5 ``scan_in[2]``
func32 FF  176.6 ``pcs_rate16``         7.8 ``scan_in[2]``   1.8 ``scan_in[2]``
func16 SS  291.3 ``pcs_rate16``         12.0 ``scan_in[8]``  6.0 ``scan_in[8]``
func16 TT  213.8 ``pcs_rate16``         10.0 ``scan_in[2]``  4.0 ``scan_in[2]``
func16 FF  176.6 ``pcs_rate16``         8.3 ``scan_in[2]``   2.3 ``scan_in[2]``
shift SS   452.3 ``rst_emu_n``          13.8 ``scan_in[8]``  7.8 ``scan_in[8]``
shift TT   348.5 ``emu_s2m_hdr_ready``  11.4 ``scan_in[2]``  5.4 ``scan_in[2]``
shift FF   293.7 ``emu_s2m_hdr_ready``  9.5 ``scan_in[2]``   3.5 ``scan_in[2]``
=========  ===========================  ===================  ==================

With the margin, only ``scan_in[2]`` to ``scan_in[11]`` and ``scan_en`` stay
over the bound, in hold, by 1.0 to 7.8 ps. They stand in ``signoff/pending``
under ``own_timing_models``. The pessimism per port group is given in the
integration notes, section 2.5. Its worst figures above 10 ps come from the
model keeping one arc for a pin that reaches many registers (454 registers
behind ``emu_m2s_hdr_ready`` differ by 77 ps in capture clock in shift) and
from the single-port bounds, which take the latest capture clock.

The model's clock latency, its clock tree path tables at the port driver's
slew, is within 2.4 ps of the block's register arrivals for the mode's link
clock, eclk and rclk. It is printed by the check and not judged.

Abstract
========

``signoff/scripts/abstract_check.py`` reads the LEF, the routed DEF and the
GDS with KLayout's Python module. It compares every pin's name, direction,
use, layer and rectangles, the size and the L outline, checks that the
obstructions and pins cover every shape on M1 to M9, that every pin has its
shape and label in the GDS, and counts the shapes inside the notch. It takes
about 8 s. On the release 1.4 views it found the following.

* The VSS M6 strap at y = 87.849 to 88.137 um and the ends of 16 VSS M5
  straps with their vias reach 0.117 um over the notch's lower edge, from
  x = 176.04 to 347.04 um (81 shapes, 20.3 um2). The grid's keep-out starts
  0.20 um inside the notch, to keep room for the pins on its edges. The LEF
  hid this metal, because its obstructions were clipped to the L.
  ``flow/scripts/abstract_outline.py`` now reads the routed DEF and
  obstructs every shape that reaches into the notch (M5 16, V5 32 and M6 17
  rectangles). The metal stays, because this release keeps the layout, and
  it stands in ``signoff/pending`` under ``own_abstract``.
* The GDS held the die's outline marker (235/0) as the whole bounding box,
  and the DEF's placement blockage over the notch on 31/0, a layer that the
  kit's layer map does not name. ``flow/scripts/gds_outline.py`` writes the
  hand-off GDS with the L as the outline marker and without that layer.

Every pin (1,649), the size, the outline and the obstructions then agree.

Faults
======

Each check catches a fault planted in a copy, listed under ``[[fault]]`` in
the configuration of the release 1.2 layout. The late clock-to-output arc of
``lnk_tx_flit[7]`` in the func32 slow model made 20 ps faster gave an
optimism of 15.3 ps there. A LEF pin moved by one M4 track failed four pin
figures, and an M4 rectangle drawn in the notch failed the obstruction and
notch figures. Both abstract faults are judged with the notch search on M4
only, because the clean GDS already fails it on M5 and M6.

Not checked
===========

* The latency comparison has no bound.
* The cut layers' obstructions are compared by area only, not by a figure
  of their own.
* The project's clock tree and root edge scripts read both SIMPLE RVT
  libraries of the fast corner (211120 and 250407), because their file
  pattern matches both, while the layout and the views use the 211120 one.
  Which of the two those scripts' timer takes was not checked, and the
  scripts were not changed.
