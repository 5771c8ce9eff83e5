.. ============================================================================
.. 20_route_overflow.rst  Global routing with no edge over capacity
.. ============================================================================

===================================================
Run 20: global routing with no edge over capacity
===================================================

The release layout of run 15 ended global routing with 29 edges over their
adjusted capacity after repair, one before it. This run finds the cause in
the supply grid, removes it, and routes the block again whole after repair.
``make final`` built the layout from commit 21637db in 717 s. The die is
unchanged at 352.08 x 176.04 um.

Cause
=====

The edges over capacity in runs 13 and 15 lay in gcell rows at y 75.8,
78.7, 80.9 and 88.9 um, beside the fourth retry macro (x 87.2 and 103.2 um)
and under the notch (x 265.6 um). Each such row holds an M8 strap or a core
M6 strap, and each column an M5 strap. Where an M5 strap crosses an M8
strap, the core grid's stack from M5 to M8 stood six cut rows tall, and its
M6 and M7 pads closed most of the M6 tracks of that gcell. The edges there
kept a horizontal capacity of 13 to 15 tracks over all layers, against 27 in
the gcells beside them:

::

   violation type: Horizontal congestion
           comment: capacity:13 usage:14 congestion:1
           bbox = (87.2100, 88.9200) - (87.7800, 89.4900) on Layer -

Hold repair puts its cells on the read data and queue macro inputs and on
the port registers, in the dense band under the retry macros, so the edges
that had one track to spare before repair went over after it. The update
after repair reroutes only the nets that repair touched, with three rounds
of rip-up around them.

Trials
======

Each trial ran from the supply grid through repair on global routes with the
flow of run 15 and one change to the core grid. The edges over capacity are
given in the following table, before repair, after the update that follows
it, and after a whole route of the same placement where one was run.

=====================================  ======  ============  ===========  ==========  ===========
Change to the core grid                Before  After update  Whole route  Hold cells  Setup, slow
=====================================  ======  ============  ===========  ==========  ===========
None (run 15)                          1       29            2            1,702       +48.9
M6 straps removed                      8       12            n/r          1,823       +62.5
M6 strap pitch 10.8 um                 1       1             0            2,147       +24.5
M5 to M8 stacks three rows             0       1             1            1,701       +4.0
=====================================  ======  ============  ===========  ==========  ===========

Hold cells are those of repair on global routes, and setup the worst slack
of func32 at the slow corner after it, in ps. The whole routes in this table
ran in a session of their own with 50 rounds, without timing for the three
trials. n/r: not run.
Without its M6 straps the grid moved the tightest spot onto the retry
macro's pin edge, and with half of them repair needed 446 more hold cells.
Three-row stacks cleared the first route and kept the hold cells, and the
drop at the worst macro stayed at 1.286% against 1.28% with six rows
(sign-off's drop check on that trial's routed layout).

Fix
===

The flow keeps three-row stacks in the core grid, gives the first route 100
rounds, and routes the block again whole after the update that follows
repair, with the routes of repair's timing in view. The first route ended
with no edge over after 17 rounds, and the whole route after repair left
none, where the update had left one:

::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks;
   all have free tracks.
   [WARNING GRT-1279] This global route stored no congestion markers.

The congestion report of the first route is given in the following excerpt.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              624187        104776           16.79%             0 /  0 /  0
   M3             1140590        248839           21.82%             0 /  0 /  0
   M4              965410        275088           28.49%             0 /  0 /  0
   M5             1249575        145471           11.64%             0 /  0 /  0
   M6              996913        249658           25.04%             0 /  0 /  0
   M7             1119012        136591           12.21%             0 /  0 /  0
   Total          6095687       1160423           19.04%             0 /  0 /  0

Detailed routing ended with 0 violations in 19 s, and the routed ECO added
23 hold cells and ended with 0. The antenna checks found none.

Block figures
=============

The block figures before and after are given in the following table. Power
is the timer's estimate at TT with its default activity.

==========================  ==========  ==========
Figure                      Run 15      Run 20
==========================  ==========  ==========
Edges over, before repair   1           0
Edges over, after repair    29          0
Placed cells                56,747      56,540
Hold delay cells            1,746       1,735
Cell area                   10,891 um2  10,861 um2
Power, default activity     25.7 mW     25.5 mW
==========================  ==========  ==========

The hold cells by group are given in the following table (tree 11, global
routes 1,701, ECO 23).

=====================================  =========  ======
Group                                  Endpoints  Cells
=====================================  =========  ======
Port and other register inputs         858        1,324
Read-data macro inputs                 258        258
Synchronizers                          61         63
Scan shift                             49         53
Queue macro inputs                     21         21
Write-data macro inputs                16         16
Total                                  1,263      1,735
=====================================  =========  ======

Timing
======

The per-mode sessions on the final database gave the following slack in ps,
with TNS 0 in every mode and corner.

=========  ===========  ===========  ===========  ===========
Mode       Setup, slow  Setup, fast  Hold, slow   Hold, fast
=========  ===========  ===========  ===========  ===========
func32     +29.9        +332.1       +34.5        +5.6
func16     +311.4       +373.5       +34.5        +5.6
shift      +633.2       +764.3       +6.3         +3.2
=========  ===========  ===========  ===========  ===========

The five worst setup paths of each mode at the slow corner are given in the
following table.

======  ======  ===========================================  ========================================  =============================================
Mode    Slack   Start                                        End                                       What dominates
======  ======  ===========================================  ========================================  =============================================
func32  +29.9   ``u_m2s_stage/u_req/rd_ptr[0]``              ``u_q_req/u_mem_lo/u_macro`` wdata_in     pointer decode over five buffered fanouts, and
                                                                                                       a 139 ps hold cell on the macro input
func32  +43.0   ``u_tx_sched/outstanding[6]``                ``u_ll_ctrl/drs_credits[7]``              credit count: decode and a carry chain (FAx1)
func32  +46.4   ``u_lnk_rx/r0_flit[124]``                    ``u_lnk_rx/r1_crc_ok``                    CRC tree of XOR2 cells
func32  +56.6   ``u_tx_pack/t1_body[131]``                   ``u_tx_pack/t2_flit[523]``                CRC tree of the transmitted flit
func32  +58.3   ``u_tx_pack/t1_body[11]``                    ``u_tx_pack/t2_flit[524]``                the same tree
func16  +311.4  ``u_clk_root/u_rst32_sync/sync``             ``u_clk_root/en32_meta``                  half-period path of the falling-edge chain
func16  +633.2  ``pcs_rate16``                               ``u_clk_root/sel32_meta``                 one-lclk32-period bound on the rate select
func16  +633.3  ``pcs_rate16``                               ``u_clk_root/sel16_meta``                 the same bound
func16  +715.0  ``emu_s2m_hdr_data[2]``                      ``u_emu_s2m/owed[15]``                    port budget and the owed-answer counter
func16  +717.6  ``u_lnk_rst_sync/sync``                      ``lnk_tx_valid``                          link reset to the output port
shift   +633.2  ``pcs_rate16``                               ``u_clk_root/sel32_meta``                 one-lclk32-period bound on the rate select
shift   +633.3  ``pcs_rate16``                               ``u_clk_root/sel16_meta``                 the same bound
shift   +826.4  ``u_clk_root/sel32_q``                       ``u_clk_root/en32_meta``                  falling-edge chain on lclk32
shift   +828.1  ``u_clk_root/u_rst32_sync/meta``             ``u_clk_root/u_rst32_sync/sync``          reset synchronizer on lclk32
shift   +846.1  ``u_clk_root/en32_q``                        ``u_clk_root/en16_meta``                  one-period bound between the enable chains
======  ======  ===========================================  ========================================  =============================================

The worst hold paths at the fast corner were, in func32, the write data
macro input ``u_wdata_buf/g_mem[0].u_mem/u_macro`` wd_in[129] at +5.5 ps,
against the macro's 50 ps hold check, and in shift the D pin of
``u_emu_s2m/g_slot[2].slot_word[90]`` on sclk at +3.2 ps.

Open
====

The trials are single draws, each with its own placement, so the margin of
the fix against another placement is not known. The first route cleared
with three-row stacks, while the update after repair still left one edge
over until the whole route. Setup in func32 fell from +75.5 to +29.9 ps at
the slow corner, on a path through a hold cell on a queue macro input. Next
would be to read that macro's clock arrival against its input hold and setup
checks, where the hold cell and the setup path meet.
