.. ============================================================================
.. 05_routed_eco.rst  Routed ECO, lower route margins, first sign-off
.. ============================================================================

=================================================
Run 05: routed ECO, lower route margins, sign-off
=================================================

``make final`` rebuilt the block from the committed files with two changes
from run 04: the global route margins a step lower (0.35 on M2, 0.25 on M3,
0.10 on M4 to M7) and the ECO step after routing. Global routing then
overflowed on 4 edges instead of 157, by one to three tracks, at
(265.6, 81.5) um under the notch and near (87 to 103, 86 to 93) um by the
notch line. Detailed routing finished with no violation, and the ECO took
hold from -9.0 ps to +5.1 ps in one round:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 108.127, total 0.000, hold slack -9.021
   [INFO RCX-0911] Round 1 kept: setup slack 108.127, total 0.000, hold slack 5.125

The per-mode sessions on the final database gave the following slack in ps,
and TNS was 0 in every mode and corner.

=========  ===========  ===========  ===========  ===========
Mode       Setup, slow  Setup, fast  Hold, slow   Hold, fast
=========  ===========  ===========  ===========  ===========
func32     +108.2       +339.3       +38.8        +12.7
func16     +312.8       +374.8       +38.8        +12.7
shift      +637.6       +766.5       +28.3        +4.5
=========  ===========  ===========  ===========  ===========

The project's own scripts all passed (4 of 4). The link tree figures are
given in the following table, in ps, against 350 ps insertion, 80 ps skew
and 25 ps between the modes.

==============  ===========  ===========  ======  ======  ======  ===============
Corner          Latest link  Earliest     Link    eclk    rclk    Mode difference
                                          skew    skew    skew
==============  ===========  ===========  ======  ======  ======  ===============
slow (func32)   322.5        291.4        31.2    26.5    22.7    0.2
fast (func32)   215.4        187.4        28.0    24.7    12.8    0.4
==============  ===========  ===========  ======  ======  ======  ===============

func16 gave the same figures within 0.5 ps. Starting utilization was
53.27%, the SLVT share 0.78% at placement, and every one of the 16 chains
shifted its pattern through (20,139 scan flops).

The quick sign-off passed slack (63 items), placement, grid, macros and
routing, and failed electrical on 10 pins in each mode at SS:

.. code-block:: text

   fail slew/func32/SS: 10 pins over; worst scan_en_tree_0_143_buf/A 0.3282 ns (at most 0.32)

The net behind them was a scan_en tree net whose BUFx4f had become an
HB1xp67 driving other tree buffers. scan_en is held by case analysis in
every mode since run 02, so no repair timed those nets, and the sizing for
area had taken the buffer down. The router's own slew report did not flag
them. The scan_en tree is now dont_touch from the stitch on (run 06).
