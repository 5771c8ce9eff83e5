.. ============================================================================
.. index.rst  Runs of the cxlsa block
.. ============================================================================

====
Runs
====

Each run that decided something has a record of its own. The runs are
listed in the following table. Slacks are in ps, the worst over every mode
and corner by the flow's own sessions on the routed block (run 01: the
synthesis estimate). Overflow counts global route edges after repair, and
DRC the router's violations at the end.

======  ==========================  =========  ========  =====  ========  ========  =====  =============================
Run     Record                      Stage      WNS       TNS    Hold WNS  Overflow  DRC    Area
======  ==========================  =========  ========  =====  ========  ========  =====  =============================
01      ``01_synthesis_depth``      synthesis  +2        0      n/a       n/a       n/a    21,651 um2 cells and macros
02      ``02_modes_on_depth4``      GDS        +92.5     0      -418.2    n/r       0      die 352.08 x 176.04 um
03      ``03_repair_all_modes``     GDS        +57.0     0      +9.4      n/r       0      die 352.08 x 176.04 um
04      ``04_sram_clocks``          GDS        +108.3    0      -3.9      105       0      die 352.08 x 176.04 um
05      ``05_routed_eco``           GDS        +108.2    0      +4.5      4         0      die 352.08 x 176.04 um
06      ``06_final_layout``         GDS        +102.2    0      +7.4      4         0      die 352.08 x 176.04 um
07      ``07_scan_en_free``         GDS        +96.6     0      +11.9     19        0      die 352.08 x 176.04 um
08      ``08_signoff``              sign-off   +101.2    0      +11.4     19        0      die 352.08 x 176.04 um
======  ==========================  =========  ========  =====  ========  ========  =====  =============================

n/a: not applicable at that stage. n/r: not recorded for that run. Every
layout run placed the depth-4 netlist at 53.3% starting utilization of the
L core.
