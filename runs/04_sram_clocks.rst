.. ============================================================================
.. 04_sram_clocks.rst  Free SRAM clocks and the routed ECO
.. ============================================================================

====================================
Run 04: free SRAM clocks, routed ECO
====================================

Run 03 found the retry, write data and response macros hung on leaves
behind clock gates. The first fix hung each SRAM clock pin on the net one
level above a free leaf. That drew long unbuffered wires to the 25 fF
macro clock pins, and hold after the tree fell to -321 ps at the fast
corner on the retry macro inputs:

.. code-block:: text

   clkbuf_7_0__f__022083_/Y (BUFx12f_ASAP7_75t_SL)    186.9
   u_retry_buf/g_mem[0].u_mem/u_macro/clk            432.5   (245.6 of wire)
   slack (VIOLATED)                                  -178.9   at placement, fast

That run was stopped during repair. Each SRAM clock pin now gets a BUFx12f
of its own beside it. It is fed from the free net nearest the registers
that launch into the macro (the clock input of their gate, where they sit
behind one), and once the modes are loaded the pin is brought within 15 ps
of those registers' mean arrival at the slow corner. Delay cells go before
the buffer where it comes early, and the buffer moves one level up the tree
where it comes late. Every macro clock then lay between 295 and 325 ps at
the slow corner on placement wires, with the registers up to 333 ps.

The block then routed with no violation in 536 s, and the per-mode
sessions gave the following slack in ps.

=========  ===========  ===========  ===========  ===========
Mode       Setup, slow  Setup, fast  Hold, slow   Hold, fast
=========  ===========  ===========  ===========  ===========
func32     +108.3       +337.2       +38.5        +9.3
func16     +311.6       +374.2       +38.5        +9.3
shift      +638.0       +766.6       -3.9         +5.7
=========  ===========  ===========  ===========  ===========

Repair after the tree needed 4,193 hold cells for 2,512 endpoints, against
5,570 in run 03. The one miss was the D input of
``u_cfg_regs/u_emu_xack_sync/stage[0]`` in shift, 28 ps worse after
detailed routing than on global routes. Sign-off does not time it, because
the SDFH check on D needs SE low and shift holds ``scan_en`` high, but the
router's timer does. An ECO step on the routed database (the router's own
repair on extracted wires, every mode loaded) closed it in one round: hold
+12.6 ps at the fast corner, setup unchanged.

Global routing reported overflow on 157 edges at first and 105 after
repair, on M2, M4 and M6, mostly near the notch line at x 80 to 120 um and
under the notch at x 260 um. Detailed routing cleared them. The layer
margins were lowered a step for run 05. Sign-off and the project's scripts
were not run on this layout.
