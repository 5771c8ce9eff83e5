.. ============================================================================
.. 09_hold_by_group.rst  Hold cells and overflow of the run 07 flow by cause
.. ============================================================================

==================================================
Run 09: hold cells and overflow of run 07 by cause
==================================================

``make final`` rebuilt the run 07 layout from commit f7f0e2e on a new machine
and gave the same block, cell for cell (60,896 functional cells). This run
took it apart to find why hold repair added 6,512 delay cells against the
plan's 2,200, and why global routing ended with edges over capacity.

Hold cells by group
===================

The hold cells were traced through their chains to the pins they end on by
``flow/scripts/hold_groups.py``, on the netlist after the tree (4_cts) and
on the final one. The flow's repair reported 2,495 endpoints with hold
violations after the tree (3,686 cells) and 340 on global routes (2,444
cells), and the ECO added 382. The groups are given in the following table.

=====================================  =========  =====  ==========  ==========
Group                                  Endpoints  Cells  After tree  Later
=====================================  =========  =====  ==========  ==========
Host and emulator port registers       1,950      2,607  1,655       951
and other register inputs
Read-data macro inputs (rdata_buf)     510        1,576  751         825
Output ports                           244        591    0           591
Write-data macro inputs (wdata_buf)    506        519    505         14
Retry macro inputs (retry_buf)         456        465    433         32
Scan shift (SI pins)                   321        350    72          278
Synchronizers                          78         189    83          106
Request and RwD queue macro inputs     199        188    180         8
Response queue macro inputs            32         28     7           21
Total                                  4,296      6,512  3,686       2,826
=====================================  =========  =====  ==========  ==========

The largest single register group is the host flit input register
``u_lnk_rx/r0_flit`` (925 cells on 512 ends), followed by the emulator port
registers and outputs (about 1,100 cells).

Causes
======

A repair of the same placement with only the functional modes loaded added
2,129 cells after the tree, against 3,686 with shift, and no cell at the
read-data macro inputs. Those inputs are written from the S2M crossing FIFO
on eclk, a crossing that the functional modes do not time for hold, but in
shift both trees run on sclk and the path is timed. Sessions on the routed
block gave these ends 70 to 200 ps of hold slack at FF, so most of the cells
were placed against estimates that routing did not bear out.

* **Macro clock level with the launching registers.** Each SRAM clock pin was
  brought to the mean arrival of its launching registers. The macro views ask
  50 ps of hold, 55 ps with the 10% derate, and a register's clock-to-output
  and one gate fall short of it by 15 to 25 ps at FF, so every write-side pin
  took one delay cell.
* **Port budgets with no common path.** The port budgets start at a reference
  register near the mean arrival, and the timer gives the path from the
  reference no common-path credit, so each input needs about a tenth of the
  tree's insertion as data delay on top of the 10 ps hold uncertainty. The
  host port registers at the notch also came 25 to 36 ps behind the reference
  at FF on global routes, while the placement estimate had them level.
* **Scan roots balanced on placement estimates.** The link tree came out up to
  60 ps away from its placement estimate on global routes, so in shift the
  eclk tree led the link tree, and the crossing paths into the read-data
  macros and the output ports failed hold there.
* **Repair on placement estimates, and padding.** Hold repair after the tree
  overshot by 20 to 40 ps at many ends once routed, and the repair on global
  routes still needed as many cells again. It also pads ends that meet the
  margin, which run 12 found.

Global route overflow
=====================

Global routing left 4 edges over capacity before repair, all on M6
(``Total 6091148 1134773 18.63% 1 / 0 / 4``), and 19 over their adjusted
capacity after it, as in run 07. The first routes had 8,716 tracks over on
4,968 edges. The edges lay at (265.6, 78.7), just below the notch, and at
(103.2, 99.8), (87.2, 102.6) and (90.1, 102.6) on both sides of the fourth
retry macro, where the tightest area sat:

::

   [INFO GRT-9011] Tightest area (101.5, 93.5) (103.7, 95.8) um: 120% of what
   detailed routing can fill; 0.4% of the die is above 100%.

The nets there were repair buffers of the retry write data, which cross the
retry macro row on M6 from the transmit logic to the flops in the channels.
Run 13 traces the capacity lost there.

Figures
=======

The block's figures are given in the following table. Power is the timer's
estimate at TT with its default activity (``flow/scripts/stage_figures.tcl``),
which serves only to compare layouts of this block.

=========================  ==========  ==========
Figure                     Run 07      Run 09
=========================  ==========  ==========
Functional cells           60,896      60,896
Hold delay cells           6,512       6,512
Cell area                  n/r         11,194 um2
Power, default activity    n/r         26.1 mW
Setup WNS, SS              +96.6 ps    +96.6 ps
Hold WNS, FF               +11.9 ps    +11.9 ps
=========================  ==========  ==========

n/r: not recorded for that run. Detailed routing finished with no violation
in 19 s.
