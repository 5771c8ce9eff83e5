.. ============================================================================
.. 15_final_layout.rst  Final layout of release 1.0
.. ============================================================================

===================================
Run 15: final layout of release 1.0
===================================

``make signoff`` built this layout from a fresh clone of commit c9cd54c with an
empty build folder. Against run 14 it holds each SRAM clock within 70 ps of
the latest clock pin of its tree, moves only the port registers of the port's
own clock, sizes the test_mode net's buffers and inverters, and has the macro
grid's six-row stacks back. The die is unchanged at 352.08 x 176.04 um. The
flow from synthesis to the routed, extracted block took 582 s.

Global routing
==============

The first routes had 9,984 tracks over on 5,521 edges, and the last pass
before repair left one edge one track over. After repair the incremental
update stopped its rip-up after three rounds and left 29 edges over their
adjusted capacity, all around the fourth retry macro and all with free
tracks under them:

::

   [INFO GRT-0752] Incremental routing of 2 nets left an overflow of 219.
   Rerouting them with the nets around the congestion, in up to 3 passes.
   [INFO GRT-9010] 29 gcell edges exceed the adjusted capacity by 29 tracks;
   all have free tracks.

Detailed routing took 24 s and ended with 0 violations, and the antenna
checks found none. The rule to route in detail only with no overflow is not
met (run 13 and run 14 give the trials).

Hold cells
==========

Setup repair after the tree added 5 hold cells, repair on global routes 1,702
on 1,281 endpoints, and the routed ECO 39 on 36. The cells by group are given
in the following table, with run 09 for comparison. A cell whose chain ends on
several endpoints counts a share toward each.

=====================================  =========  ==========  ==========
Group                                  Endpoints  Run 09      Run 15
=====================================  =========  ==========  ==========
Port and other register inputs         894        2,607       1,416
Read-data macro inputs                 180        1,576       180
Output ports                           1          591         1
Write-data and retry macro inputs      0          984         0
Scan shift                             75         350         79
Synchronizers                          53         189         59
Queue macro inputs                     11         216         11
Total                                  1,214      6,512       1,746
=====================================  =========  ==========  ==========

The block figures before and after are given in the following table. Power
is the timer's estimate at TT with its default activity.

=========================  ==========  ==========
Figure                     Run 09      Run 15
=========================  ==========  ==========
Functional cells           60,896      56,747
Hold delay cells           6,512       1,746
Cell area                  11,194 um2  10,891 um2
Power, default activity    26.1 mW     25.7 mW
=========================  ==========  ==========

Timing
======

The per-mode sessions on the final database gave the following slack in ps,
with TNS 0 in every mode and corner.

=========  ===========  ===========  ===========  ===========
Mode       Setup, slow  Setup, fast  Hold, slow   Hold, fast
=========  ===========  ===========  ===========  ===========
func32     +75.5        +340.8       +37.4        +5.8
func16     +314.4       +376.7       +37.4        +5.8
shift      +644.2       +772.7       +20.9        +4.4
=========  ===========  ===========  ===========  ===========

The five worst setup paths of each mode at the slow corner are given in the
following table. The select chains of lclk32 and lclk16 and the rate select
are timed in every mode, so they lead in func16 and shift.

======  ======  ============================================  ==========================================  ==============================================
Mode    Slack   Start                                         End                                         What dominates
======  ======  ============================================  ==========================================  ==============================================
func32  +75.5   ``u_tx_sched/stage_drs[1]``                   ``u_ll_ctrl/ndr_credits[7]``                credit count: decode, OR4 and a five-stage
                                                                                                          carry chain (FAx1)
func32  +82.5   ``u_tx_sched/tail_seq[0]``                    ``u_tx_sched/tail_seq[6]``                  sequence number increment
func32  +83.8   ``u_q_req/g_sync[7].u_rgray_sync/stage[2]``   ``u_q_req/wready_q``                         Gray decode of the read pointer
func32  +87.2   ``u_tx_sched/tail_seq[0]``                    ``u_tx_sched/outstanding[7]``               outstanding count from the sequence numbers
func32  +89.3   ``u_tx_sched/tail_seq[0]``                    ``u_tx_sched/outstanding[6]``               the same count
func16  +314.4  ``u_clk_root/u_rst32_sync/sync``              ``u_clk_root/en32_meta``                    half-period path of the falling-edge chain
func16  +644.2  ``pcs_rate16``                                ``u_clk_root/sel16_meta``                   one-lclk32-period bound on the rate select
func16  +644.6  ``pcs_rate16``                                ``u_clk_root/sel32_meta``                   the same bound
func16  +724.3  ``u_clk_root/en16_q``                         ``u_clk_root/rate16_sel``                   lclk16 to link register, one-period bound
func16  +729.5  ``emu_s2m_hdr_data[0]``                       ``u_emu_s2m/drop_hdr[14]``                  1.8 ns port budget and the drop counter
shift   +644.2  ``pcs_rate16``                                ``u_clk_root/sel16_meta``                   one-lclk32-period bound on the rate select
shift   +644.6  ``pcs_rate16``                                ``u_clk_root/sel32_meta``                   the same bound
shift   +827.4  ``u_clk_root/u_rst32_sync/meta``              ``u_clk_root/u_rst32_sync/sync``            reset synchronizer on lclk32
shift   +829.3  ``u_clk_root/sel32_q``                        ``u_clk_root/en32_meta``                    falling-edge chain on lclk32
shift   +845.3  ``u_clk_root/en32_q``                         ``u_clk_root/en16_meta``                    one-period bound between the enable chains
======  ======  ============================================  ==========================================  ==============================================

The worst hold paths at the fast corner were, in func32, from
``u_tx_pack/skid_flit[31]`` to ``u_tx_pack/tx_flit[5]`` at +5.8 ps, a direct
register-to-register path across two leaves, and in shift, from
``scan_in[2]`` to the SI pin of ``u_xfifo_s2m/g_sync[2].u_wgray_sync/stage[0]``
at +4.4 ps, where the chain head's register comes 35 ps after the budget's
reference and one HB3 delay cell (52 ps) carries the path.

Next
====

The incremental global route after repair should finish its rip-up, which
the trial of run 14 did with a whole second route at the cost of detailed
routing violations. The remaining hold cells sit mostly on the host and
emulator input registers, whose budgets count from a reference register
with no common-path credit, and on the read-data macro inputs in shift.
