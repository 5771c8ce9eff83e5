.. ============================================================================
.. 14_release_candidate.rst  First release candidate, skew and drop over limit
.. ============================================================================

==============================================================
Run 14: first release candidate, link skew and drop over limit
==============================================================

``make signoff`` built this layout from a fresh clone of commit bb1539c with
an empty build folder. It holds the clock scheduling of run 10, the repair of
missing hold ends alone of run 12, the modes read again before each repair,
and the density and macro grid of run 13. The die is unchanged at
352.08 x 176.04 um. The flow from synthesis to the routed, extracted block
took 537 s.

The layout met the sign-off's slack, DRC and LVS checks, and it held 2,000
hold cells. The sign-off run ended in SIGNOFF FAIL with 27 checks passed and
ir, clocks and electrical failed, and the link tree's skew failed the
project's own limit. The fixes below went into commit c9cd54c, on which the
release was run again (run 15):

* The link tree's skew at SS was 82.4 ps (``make tree-report``), over the
  80 ps limit, from the first write-data macro's clock pin at 256.2 ps to
  ``u_cfg_regs/lnk_rdata[0]`` at 338.6 ps. The schedule had put that macro
  up to 70 ps ahead of its launching registers, and those registers were
  themselves early in the tree. Each SRAM clock pin is now also held within
  70 ps of the latest clock pin of its tree.
* The sign-off's static drop was 2.23% on VDD (15.6 mV at the response queue
  macro ``u_q_rsp/u_mem_hi``), over the 2% limit, where run 08 had measured
  1.28% with six-row stacks:

  ::

     FAIL  ir           1 of 2 items passed, 772 s
             fail drop/VDD: 2.226 % (at most 2), 15.6 mV at u_q_rsp/u_mem_hi/u_macro

  The two-row stacks of run 13 were taken back.
* The sign-off's electrical check found 378 ps of slew at the eclk root's
  test inverter and test mux, over the 320 ps limit, in every mode:

  ::

     fail slew/func32/SS: 4 pins over; worst u_eclk_mux/u_test_inv/A 0.3784 ns
     (at most 0.32), u_eclk_mux/u_test_mux/B2 0.3784 ns (at most 0.32)

  The net is ``test_mode``, which case analysis holds in every mode, so the
  flow's own sessions reported no violation and no repair saw it. Setup
  repair had left an HB1 delay cell driving its wire from the left edge to
  the eclk root and the register port's reset synchronizer. The hook on global
  routes now makes every buffer on that net a BUFx4.
* The sign-off's clocks check found one port register outside its window:

  ::

     fail port_skew/func32/SS/lclk32: 0.053403 ns (at most 0.05),
     u_emu_viral_sync/stage[0]$_DFF_P_/CLK at 0.2433, mean 0.2968

  This link-side synchronizer takes ``emu_s2m_viral`` and had been moved up
  as a register of the eclk port group. The port leaf moves now keep to the
  port's own clock, and a move that brings a leaf more than 30 ps ahead of
  the reference is taken back.

Five starts in between ended before their sign-off. Commit 60d4a99
was started before the port register failure was known. Commit 1a1f8fd
showed two faults of the new hooks on global routes: the rip-up after repair
stopped after three rounds (GRT-0752) and left 31 edges over their adjusted
capacity, where it had gone on for 50 rounds before, and the test_mode hook
resized nothing, since placement leaves a constant port unbuffered and
repair drives it through inverters. Commit 68e58f8 sized the inverters too
(11 cells) and gave the incremental update a number of rounds, which did not
keep it from stopping after three (29 edges). A whole global route of that
repaired block left 2 edges in a few seconds, so commit 97aea9c routed the
repaired block globally once more. That start ended global routing with one
edge over, but detailed routing stopped with 12 violations (6 shorts) after
five rounds:

::

   [WARNING DRT-9910] 12 violations are left after 5 rounds; this layout does
   not close.

The second global route was taken back (commit a6d2b60), and that start
stopped in detailed routing with the same 12 violations. They lay at the two
reset synchronizer flops of the link root:

::

   Violations left: 6 Metal Spacing on M1, 6 Short on M1.
     6 at ( 154.57 86.70 ) - ( 154.65 86.91 ): pins or wires hemmed in by
     obstructions or supply wires

The test_mode hook had made the root's own test inverter, placed FIRM between
those flops at the notch corner, an INVx4 that overlapped its neighbour.
Fixed cells now keep their size (commit c9cd54c, 9 cells sized on this
layout). The early end of the incremental rip-up stays open.

Global routing
==============

Global routing ended with one edge over its adjusted capacity after repair,
by one track with free tracks under it, at the lower left corner of the
fourth retry macro (the first routes had 128 tracks over on 126 edges, and
the last pass before repair one edge):

::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks;
   all have free tracks.
   bbox = (87.2100, 88.9200) - (87.7800, 89.4900)

Detailed routing took 24 s and ended with 0 violations (one M4 spacing
violation was cleared in the fifth pass), with 0 antenna violations.

Hold cells
==========

Setup repair after the tree added 104 hold cells, repair on global routes
1,885 on 1,465 endpoints, and the routed ECO 11. The cells by group are given
in the following table.

=====================================  =========  ==========  ==========
Group                                  Endpoints  Run 09      Run 14
=====================================  =========  ==========  ==========
Port and other register inputs         874        2,607       1,394
Read-data macro inputs                 449        1,576       449
Output ports                           0          591         0
Write-data and retry macro inputs      0          984         0
Scan shift                             80         350         87
Synchronizers                          53         189         67
Queue macro inputs                     4          216         3
Total                                  1,460      6,512       2,000
=====================================  =========  ==========  ==========

A cell whose chain ends on several endpoints counts a share toward each, so
the groups are rounded shares.

The block figures before and after are given in the following table. Power
is the timer's estimate at TT with its default activity.

=========================  ==========  ==========
Figure                     Run 09      Run 14
=========================  ==========  ==========
Functional cells           60,896      56,815
Hold delay cells           6,512       2,000
Cell area                  11,194 um2  10,896 um2
Power, default activity    26.1 mW     26.0 mW
=========================  ==========  ==========

Timing
======

The per-mode sessions on the final database gave the following slack in ps,
with TNS 0 in every mode and corner.

=========  ===========  ===========  ===========  ===========
Mode       Setup, slow  Setup, fast  Hold, slow   Hold, fast
=========  ===========  ===========  ===========  ===========
func32     +77.3        +325.7       +35.7        +5.3
func16     +309.7       +373.3       +35.7        +5.3
shift      +628.7       +761.9       +8.6         +5.3
=========  ===========  ===========  ===========  ===========

The five worst setup paths of each mode at the slow corner are given in the
following table. Paths of the lclk32 and lclk16 select chains and of the
rate select are timed in every mode, so they lead in func16 and shift.

======  ======  ============================================  ==========================================  ==============================================
Mode    Slack   Start                                         End                                         What dominates
======  ======  ============================================  ==========================================  ==============================================
func32  +77.3   ``scan_in[14]``                               ``u_emu_s2m/rsp_word[3]`` SI                350 ps port budget and two hold cells (220 ps)
                                                                                                          for shift, under a one-period bound
func32  +93.2   ``u_q_rwd/g_sync[7].u_rgray_sync/stage[2]``   ``u_q_rwd/wready_q``                         Gray decode, eight XNOR levels and a MAJ chain
func32  +103.1  ``scan_in[15]``                               ``u_emu_s2m/g_slot[3].slot_word[54]`` SI    port budget and two hold cells for shift
func32  +128.1  ``u_m2s_stage/u_rwd/rd_ptr[2]``               ``u_q_rwd/u_mem_lo/u_macro`` wdata_in       read pointer fanout to the write data mux
                                                                                                          (three buffers) and 55 ps macro setup
func32  +130.7  ``u_lnk_rx/r0_flit[257]``                     ``u_lnk_rx/r1_crc_ok``                      CRC tree of the received flit
func16  +309.7  ``u_clk_root/u_rst32_sync/sync``              ``u_clk_root/en32_meta``                    half-period path of the falling-edge chain
func16  +628.7  ``pcs_rate16``                                ``u_clk_root/sel32_meta``                   one-lclk32-period bound on the rate select
func16  +628.9  ``pcs_rate16``                                ``u_clk_root/sel16_meta``                   the same bound
func16  +711.5  ``u_clk_root/en16_q``                         ``u_clk_root/rate16_sel``                   lclk16 to link register, one-period bound
func16  +728.1  ``scan_in[14]``                               ``u_emu_s2m/rsp_word[3]`` SI                700 ps port budget and two hold cells
shift   +628.7  ``pcs_rate16``                                ``u_clk_root/sel32_meta``                   one-lclk32-period bound on the rate select
shift   +628.9  ``pcs_rate16``                                ``u_clk_root/sel16_meta``                   the same bound
shift   +823.7  ``u_clk_root/sel32_q``                        ``u_clk_root/en32_meta``                    falling-edge chain on lclk32
shift   +828.7  ``u_clk_root/u_rst32_sync/meta``              ``u_clk_root/u_rst32_sync/sync``            reset synchronizer on lclk32
shift   +846.2  ``u_clk_root/en16_q``                         ``u_clk_root/en32_meta``                    one-period bound between the enable chains
======  ======  ============================================  ==========================================  ==============================================

The worst hold path is the same in every mode, at +5.3 ps at the fast corner,
from ``u_m2s_stage/u_rwd/g_entry[15].word[55]`` to the write data of
``u_q_rwd/u_mem_lo``. The macro's 50 ps hold check dominates: the register's
clock-to-output (40 ps) and one gate (23 ps) meet it with 5 ps to spare,
because this macro's write clock came out 18 ps after its launching register
at FF, where the schedule had aimed it ahead. The next worst, between two
RwD staging entries, has the same slack.

Next
====

Beyond the two fixes above, the remaining hold cells sit on the host and emulator input registers, whose
budgets count from a reference register with no common-path credit, and on
the read-data macro inputs in shift, where the S2M FIFO words cross from the
eclk tree. The next step would be the tester's hold budget in shift, which
the constraints take as zero after the sclk edge, and a schedule of the
write clocks of the queue macros on global routes, where this one came out
late.
