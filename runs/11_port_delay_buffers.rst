.. ============================================================================
.. 11_port_delay_buffers.rst  Hold attempt 2, delay cells as port buffers
.. ============================================================================

===================================================
Run 11: hold attempt 2, delay cells as port buffers
===================================================

The port registers of run 10 took most of the remaining hold cells. Each
input needs about a tenth of the tree's insertion as data delay, because
the timer gives the path from the budget's reference register no common path
credit, and the port buffer that placement inserts was the smallest cell
(HB1xp67, 13 ps at FF). This attempt made every port buffer the largest delay
cell (``BUFFER_PORTS_ARGS = -buffer_cell HB4xp67_ASAP7_75t_R``, about 35 ps at
FF), so that one cell would carry what repair spread over two to four. It ran
from the run 09 floorplan through global routing.

Results
=======

The attempt failed. Hold cells rose from 4,227 (run 10) to 4,612, and
``u_lnk_rx/r0_flit`` alone took 1,714 cells on 523 ends. Setup after the tree
fell from -0.2 to -103.5 ps at SS, which setup repair recovered.

=========================  ==========  ==========
Figure at global route     Run 10      Run 11
=========================  ==========  ==========
Hold delay cells           4,227       4,612
Functional cells           58,594      59,269
Cell area                  11,014 um2  11,127 um2
=========================  ==========  ==========

A probe on this placement showed why. After repair, ``r0_flit[175]`` had
+56.5 ps of hold slack at its worst scene (shift, FF) with four delay cells
behind its port buffer, and two ends that met hold before repair with +9.2
and +12.6 ps came out of it with +21.5 and +22.9 ps. The count was set by the repair padding ends
that meet the margin, not by the ends' own need, so more delay in the port
buffer did not lower it. The port buffers went back to the default, and run
12 takes up the padding.
