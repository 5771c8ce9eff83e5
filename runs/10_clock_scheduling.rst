.. ============================================================================
.. 10_clock_scheduling.rst  Hold attempt 1, clock scheduling at macros and ports
.. ============================================================================

============================================================
Run 10: hold attempt 1, clock scheduling at macros and ports
============================================================

The first attempt on the hold cell count of run 09 changed the clocks at the
causes found there, and moved hold repair to global routes. It ran from the
run 09 placement through global routing (commit 2f9c2bb).

* Each SRAM clock pin is scheduled ahead of the mean arrival of its
  launching registers at SS, by the setup slack into the macro less 60 ps,
  at most 35 ps. The 35 ps cap keeps the link tree within its 80 ps skew with
  the macros counted. A pin more than 10 ps late moves one level up the tree,
  one more than 35 ps early gets a delay cell.
* Leaves of registers that capture from input ports move one level up the
  tree while they trail the budget's reference register by more than 10 ps
  at SS or 5 ps at FF, and leaves that launch to output ports get a delay cell
  while they lead it by more than 10 ps at SS.
* The delay cells at the sclk inputs of the eclk and rclk roots are trimmed
  again on global routes, in SLVT like the trees.
* Hold repair after the tree is dropped and runs on global routes only.

The SRAM clock log showed every macro 35 ps ahead on 142 to 2,998 ps of
setup slack, for example:

::

   SRAM clock: u_wdata_buf\/g_mem\[0\].u_mem\/u_macro/clk at 274.6 ps against
   304.8 ps, 35 ps ahead on 299 ps of setup slack (as hung)

The first version of the search stepped a delay cell in and out eight times
on three macros, because one RVT buffer moved the pin by more than the
window. The step became an SLVT buffer, the window 10 ps late to 35 ps early,
and a move that takes back the one before it ends the search.

Results
=======

The hold cells after repair on global routes are given by group in the
following table, against run 09 at the same stage.

=====================================  ========  ========
Group                                  Run 09    Run 10
=====================================  ========  ========
Port and other register inputs         2,421     2,946
Read-data macro inputs                 1,569     710
Output ports                           580       99
Write-data macro inputs                518       0
Retry macro inputs                     455       16
Scan shift                             226       256
Synchronizers                          162       177
Queue macro inputs                     200       23
Total                                  6,130     4,227
=====================================  ========  ========

The write-data and retry macros no longer take a cell a pin, and the
read-data macros and the output ports lost most of theirs. The port
registers gained: on global routes the host flit registers still trailed
the reference by 25 to 36 ps at FF, which the placement estimate had not
shown, so no leaf of them moved, and the emulator port registers took three
to four cells each. Repair reported 1,237 endpoints and added 3,946 cells,
more than three a pin. Setup on global routes was +107.7 ps at SS after
repair, hold +12.7 ps at FF.

=========================  ==========  ==========
Figure at global route     Run 09      Run 10
=========================  ==========  ==========
Functional cells           60,514      58,594
Hold delay cells           6,130       4,227
Cell area                  11,172 um2  11,014 um2
Power, default activity    26.1 mW     26.2 mW
=========================  ==========  ==========

Next: find why repair puts three cells on ends that miss by one cell's delay
(run 12).
