.. ============================================================================
.. design_review.rst  Review findings on the plan and their fixes
.. ============================================================================

============================
Anglesey-CXLSA Design Review
============================

1 Findings
==========

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets and reported only faults that they could
show. A second review of the plan, on the same terms, added SR-1 to SR-4. Every
fix is now in the specification, and no requirement was eased. Each serious
finding is covered by a testbench run that targets it.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - DR-01
     - A DRS header and beats 0 and 1 of its line are taken, then a link reset
       empties Q_RSP and the S2M FIFO. Beats 2 and 3 start a new line, and
       every later response carries the wrong data. RwD headers delivered
       ahead of their lines fail the same way.
     - serious
     - A reset empties whole messages only, the data buffers together with
       their header queues. The eclk side keeps its framing and finishes
       every RwD line whose header was taken with poisoned beats.
     - reset_link
   * - DR-02
     - A RETRY_REQ for flit 12 is answered at edge 4, the first replayed flit
       reaches T1 at edge 7, and two LLCRDs sent in between take numbers 12
       and 13 at the host. A second error in the replay then replays the
       wrong entries.
     - serious
     - No new sequence number is issued from the RETRY_ACK to the last
       replayed flit. IDLE flits, which are not retryable, cover the retry
       buffer's read latency.
     - retry_replay, pipeline model
   * - DR-03
     - The block's RETRY_REQ is corrupted and the host asks for its own
       replay. The block waits for a RETRY_ACK that never comes and discards
       good flits, the host's retry buffer fills and M2S traffic stops.
     - serious
     - A retry timer sends the request again, and after RETRY_LIMIT sends
       ``lnk_retrain_req`` rises.
     - retry_lost, message model
   * - DR-04
     - A link reset alone makes the block return 16 Req credits to a host that
       still holds 16, and 32 headers overflow a staging buffer of 16.
       Sequence numbers restart on one side only.
     - serious
     - A link reset takes the host link down through ``lnk_ll_up``, and the
       host link layer restarts with the block's.
     - reset_link
   * - DR-05
     - The root multiplexer's enables take the link reset from a synchronizer
       on the multiplexer output. A link reset clears both, the clock stops,
       and the synchronizer never sees an edge to release.
     - serious
     - The enables take the reset through synchronizers on lclk32 and lclk16,
       and the link domain stays in reset for two cycles after the clock
       restarts.
     - four-state reset simulation, reset_link
   * - DR-06
     - ``emu_s2m_dat_ready`` is high from a synchronously reset flop when
       ``rst_emu_n`` falls mid-cycle, so the emulator counts a beat that the
       block drops.
     - minor
     - Every ready, valid and acknowledge output is forced low by its
       domain's reset synchronizer, which asserts at once.
     - reset_link, reset_emu, reset_cfg
   * - DR-07
     - Mode func32 creates only lclk32, so the lclk16 synchronizers in the
       root multiplexer have no clock and fail the unconstrained-endpoint
       check.
     - minor
     - Both PCS clocks are created in every mode, and the limits cover both in
       all three modes.
     - early sign-off check in CI, every mode
   * - DR-08
     - With 63 write-data lines held and 1 free, four RwD headers move into
       Q_RWD in four cycles and each returns a credit against the same free
       line. The host then sends four lines into one free line.
     - serious
     - An RwD credit is returned only while lines in use plus lines owed stay
       below 64, one credit a cycle.
     - emu_stall
   * - DR-09
     - The receive side has no ready and LLCRDs fill every empty transmit
       cycle, so a packer that sends a DRS line only every second flit still
       scores 1000.
     - serious
     - ``link_flits_per_kcycle`` counts protocol flits only, over a back-to-back
       M2S burst and an S2M burst from filled queues with host credits
       released.
     - workload
   * - DR-10
     - The host spends its last Req credits and sends no more retryable
       flits. The freed credits wait for the emulator's next S2M message,
       microseconds later.
     - minor
     - An LLCRD goes out whenever acknowledgments or credits are pending.
     - emu_stall
   * - DR-11
     - An RwD in slot 0 and a Req in slot 1 cross in separate queues, and the
       Req can reach the emulator first, against a promised order between
       classes.
     - minor
     - Only per-class order is promised, as the requirements ask. The
       interface specification states that the order between classes is free
       wherever they can meet on one address.
     - per-class order in every run's scoreboard, random, random2
   * - DR-12
     - The crossing FIFO depth is sized to a cell count, while the rate needs
       about three lines and a depth of 12 adds about 4,100 flops.
     - minor
     - No change, because the requirements make this depth the sizing
       parameter with 4 to 12 acceptable after trial synthesis. The least
       depth (4) is derived, and the depth is never set below it.
     - first synthesis run record
   * - DR-13
     - With a rectangular fallback die the abstract covers the notch and the
       notch edges lie inside the die, so the PCS overlaps the block and
       pins cannot reach the notch.
     - minor
     - The fallback keeps explicit pin locations on the notch edges and an
       L-shaped abstract (LEF OVERLAP).
     - floorplan check in CI, hand-off LEF
   * - DR-14
     - An early macro clock of about 25 ps at FF grows to about 45 ps at SS
       and leaves the registers 35 ps of the 80 ps skew.
     - minor
     - Macro clock pins stay in the balanced set, and hold on the macro
       inputs (55 ps after derating) is met with about 2,200 delay cells.
     - clock tree report per mode, hold at FF
   * - SR-1
     - The emulator has taken a read with tag 5 and not answered when
       ``rst_lnk_n`` alone is pulsed. The host restarts and reuses tag 5 for
       another address, the emulator answers the old read, and the host
       takes that answer for its new read, with wrong data and no poison.
     - serious
     - The eclk side counts the responses owed by the emulator. After a link
       reset it drops those responses whole and offers no new M2S header
       until the count is zero.
     - reset_link
   * - SR-2
     - The emulator has handed over DRS header H1 but no beat of its line when
       a link reset empties Q_RSP. Line L1 then arrives as a new line and
       pairs with the next DRS header, and every later read returns the line
       before. An M2S line delivered ahead of its header pairs with the next
       header after a reset in the same way.
     - serious
     - The eclk side keeps its S2M header and line counts across a link reset
       and drops the missing half when it arrives. An M2S line is offered only
       after its header was taken.
     - reset_link
   * - SR-3
     - ``lnk_ll_up`` stays low while initialization runs, and the PCS keeps the
       host link out of L0 while it is low. Initialization flits move only in
       L0, so no flit arrives and the link never comes up. A testbench that
       moves flits regardless of ``lnk_ll_up`` would pass.
     - serious
     - ``lnk_ll_up`` rises when the internal reset and the queue flush have
       finished, before INIT flits. The testbench's PCS model moves flits only
       while it is high.
     - reset_link, and the start of every run
   * - SR-4
     - lclk32 rises at 0 ns and the link reset clears the selected enable at
       0.1 ns. The link tree gets a 0.1 ns pulse that some flops take and
       others miss, and a Gray pointer can stay half cleared while eclk reads
       the queue.
     - serious
     - The link reset reaches the multiplexer enables through their
       falling-edge synchronizers at assertion as well as release, with no
       asynchronous clear, so the running clock always stops low.
     - clk_root unit test, with resets at every phase of either clock
