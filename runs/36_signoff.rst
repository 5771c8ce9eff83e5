.. ============================================================================
.. 36_signoff.rst  Release 1.7 sign-off after the register name repair
.. ============================================================================

========================================================
Run 36: release 1.7 sign-off after the register name fix
========================================================

After run 35 the link ECO's database was found to hold one register,
``u_emu_m2s/m2s_viral$_SDFF_PP0_``, under a name with a bare slash. The
netlist update had renamed the 34 other renamed registers to the netlist's
escaped names, but kept this one as the ECO's rename list gave it. The DEF
and SPEF read the slash as hierarchy, so the open timer left the five nets
on the register's pins partly without parasitics (``report_parasitic_annotation``:
5 partially unannotated drivers, an eclk leaf of the clock tree among
them). That is why the project's model check failed at ``emu_m2s_viral``:
the block's path to the port came out 7.7 ps faster in the open timer than
in the router's view of the same database.

Commit f0d6eec escapes the names of the rename list and makes the ECO stop
on any instance name with a bare slash. Run on the database of run 35 that
check names exactly this register. The rebuilt database has no partly
annotated driver, and the flow's timing is unchanged (func32 setup
+21.6 ps, hold +5.2 ps).

``make signoff`` then ran once in the work tree on commit f0d6eec, which
rebuilt only the link ECO and what follows it. It was not run from a fresh
clone, because the run of run 35 takes about an hour.

Sign-off
========

::

   PASS  slack        63 of 63 items passed, 203 s
   PASS  faults       9 of 9 items passed, 335 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cxlsa_link: 32 passed; not applicable: antenna, levels

Every recorded figure equals run 35's: setup slack +39.7 ps in func32 at
the slow corner, hold slack +2.76 ps, 86.5 mW, static IR drop 1.29%.

The whole command took 2,329 s and ended with status 0.

Own scripts, equivalence and netlist run
========================================

The project's scripts gave ``7 passed, 0 open, 0 failed``, and their run
emptied ``signoff/pending``. The model check now finds the models within
its limit at every port:

::

   FIGURE models_func32_slow_optimism_ps 0.00 1.0 PASS  scan_en setup, 3273 slacks
   FIGURE models_shift_slow_optimism_ps 0.66 1.0 PASS  scan_in[1] hold, 3280 slacks
   FIGURE scan_flops_on_chains 20149 20149 PASS
   FIGURE root_edge_difference_slow_ps -0.099 0.1 PASS

``make link-equivalence`` proved the routed netlist equal to the patched
RTL (EQUIVALENT, exit 0). The rate change on the routed netlist passed at
both corners for seeds 1 to 3, with every phase at the root output 0.5000
ns and no phase under it, and the same steady phases at the host port
register clock pins as in run 34.
