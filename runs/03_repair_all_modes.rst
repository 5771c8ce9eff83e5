.. ============================================================================
.. 03_repair_all_modes.rst  Repair in every mode and a balanced scan clock
.. ============================================================================

=================================================
Run 03: repair in every mode, balanced scan clock
=================================================

The depth-4 netlist of run 02 was laid out again with two changes. Repair
after the tree and after global routing now loads func32, func16 and shift
as three modes of one timing session, each with a slow and a fast scene, so
that a hold cell for shift and a setup move for func32 are weighed in the
same pass. The stock repair after global routing, which saw func32 alone,
is skipped.

The scan clock feed is built again after the tree. The placement buffers
on it are removed, a buffer goes at the sclk port, a chain of BUFx12f cells
runs to the link root at the notch corner, and delay cells go before the
eclk and rclk roots until the mean sclk arrival of each tree meets that of
the link tree. The hook's own lines give the effect at the slow corner.

.. code-block:: text

   Scan clock feed: mean sclk arrival at slow, link 450.1, eclk 373.6, rclk 221.7 ps
   Scan clock feed: 3 delay cells before the eclk root
   Scan clock feed: 8 delay cells before the rclk root
   Scan clock feed: link tree at 449.9 ps (slow), 314.2 ps (fast)
   Scan clock feed: eclk tree at 482.8 ps (slow), 322.2 ps (fast)
   Scan clock feed: rclk tree at 443.5 ps (slow), 261.3 ps (fast)

The eclk root overshot by 33 ps because the first round added three cells
on a guessed delay. The hook now adds one cell first and aims at the mean
of the slow and fast gaps.

Repair after the tree added 5,570 hold cells for 3,047 endpoints and met
every scene on placement wires. After global routing 392 endpoints needed
hold repair again. The block routed with no violation in 443 s. The
following table compares the routed slack in ps with run 02.

========  ================  ================  ================  ================
Mode      Setup WNS, 02     Setup WNS, 03     Hold WNS, 02      Hold WNS, 03
========  ================  ================  ================  ================
func32    +92.5             +57.0             +7.1              +9.4
func16    +308.4            +311.0            +7.1              +9.4
shift     +644.9            +641.0            -418.2            +9.4
========  ================  ================  ================  ================

The tree report of the project gave 356.5 ps as the latest link arrival in
func32 at the slow corner, against 350 ps, at the write clock of
``u_q_rwd/u_mem_lo``. Every register arrived by 335 ps, so only the SRAM
clock pins were late, on the leaves where the hook had hung them. The
link skew was 65.9 ps and the mode difference at the host port registers
0.6 ps.

A check of those leaves found that the retry, write data and response
macros hung on leaves behind clock gates (``u_retry_buf/u_w2_gate``,
``u_wdata_buf/u_in_gate``, ``u_emu_s2m/u_rsp_gate``), while the RTL clocks
them from the free clock. That is a change of function, which run 04 mends.
Sign-off was not run on this layout.
