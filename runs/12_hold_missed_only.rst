.. ============================================================================
.. 12_hold_missed_only.rst  Hold attempt 3, repair of the missing ends alone
.. ============================================================================

========================================================
Run 12: hold attempt 3, repair of the missing ends alone
========================================================

Run 11 showed that repair on global routes put delay cells on ends that
already met the hold margin. A probe repeated the repair of one placement in
a session of its own and timed three ends in every scene before and after:

============================================  ==============  ==============
End (worst scene)                             Before repair   After repair
============================================  ==============  ==============
``u_lnk_rx/r0_flit[175]`` D (shift, FF)       -9.9 ps         +20.3 ps
``u_rx_unpack/line_data[100]`` D (FF)         +12.6 ps        +22.9 ps
``u_emu_s2m/g_slot[3].slot_word[13]`` D (FF)  +9.2 ps         +21.5 ps
============================================  ==============  ==============

The router's repair by default keeps slack in hand at ends that meet the
margin narrowly, and here it did so at more than half of the ends it
touched. The tools include now passes its option that confines hold repair
to the ends that miss the margin, on global routes and in the routed ECO
(``tools/README.rst``). This attempt kept everything of run 10 and ran from
the same placement (commit eaadb48).

Results
=======

Repair reported 1,451 endpoints and added 2,063 cells, with hold at +5.2 ps
at FF in every mode, the margin. Setup repair after the tree had added 281
cells for hold as well. The cells by group are given in the following table.

=====================================  ========  ========  ========
Group                                  Run 09    Run 10    Run 12
=====================================  ========  ========  ========
Port and other register inputs         2,421     2,946     1,700
Read-data macro inputs                 1,569     710       505
Output ports                           580       99        2
Write-data and retry macro inputs      973       16        0
Scan shift                             226       256       56
Synchronizers                          162       177       51
Queue macro inputs                     200       23        29
Total                                  6,130     4,227     2,344
=====================================  ========  ========  ========

The host flit input registers keep 715 cells on 463 ends and the emulator
response registers 511 on 213. Both are inputs timed from a reference
register with no common-path credit, and in shift the eclk tree's response
registers came 40 to 100 ps behind the sclk reference. Setup at SS fell from
+107.7 ps to +5.5 ps on global routes. The worst setup path is the head of
scan chain 14, from ``scan_in[14]`` to ``u_emu_s2m/rsp_word[3]`` SI, which
carries three delay cells for shift and meets its one-period bound in
func32 by 7.2 ps.

=========================  ==========  ==========  ==========
Figure at global route     Run 09      Run 10      Run 12
=========================  ==========  ==========  ==========
Functional cells           60,514      58,594      56,711
Hold delay cells           6,130       4,227       2,344
Cell area                  11,172 um2  11,014 um2  10,918 um2
Power, default activity    26.1 mW     26.2 mW     26.1 mW
=========================  ==========  ==========  ==========

A later check found that the reference registers of the port budgets were
chosen when the modes were read, before the wires were estimated and before
the port leaves moved, so repair timed the inputs against a stale reference.
Run 14 reads the modes again before each repair.
