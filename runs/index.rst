.. ============================================================================
.. index.rst  Runs of the cxlsa block
.. ============================================================================

====
Runs
====

Each run that decided something has a record of its own. The runs are
listed in the following table. Slacks are in ps, the worst over every mode
and corner by the flow's own sessions on the routed block (run 01: the
synthesis estimate; runs 10 to 13: the flow's sessions after repair on
global routes, of the trial kept in run 13). Overflow counts global route
edges over their adjusted capacity after repair, and DRC the router's
violations at the end.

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
09      ``09_hold_by_group``        GDS        +96.6     0      +11.9     19        0      die 352.08 x 176.04 um
10      ``10_clock_scheduling``     GRT        +107.7    0      +12.7     5         n/a    11,014 um2 cells
11      ``11_port_delay_buffers``   GRT        +96.6     0      +12.5     9         n/a    11,127 um2 cells
12      ``12_hold_missed_only``     GRT        +5.5      0      +5.2      4         n/a    10,918 um2 cells
13      ``13_route_capacity``       GRT        +55.9     0      +5.4      1         n/a    10,896 um2 cells
14      ``14_release_candidate``    sign-off   +75.0     0      +3.3      1         0      die 352.08 x 176.04 um
15      ``15_final_layout``         GDS        +75.5     0      +4.4      29        0      die 352.08 x 176.04 um
16      ``16_link_tree``            views      n/a       n/a    n/a       n/a       n/a    die 352.08 x 176.04 um
17      ``17_netlist_rate_change``  netlist    n/a       n/a    n/a       n/a       n/a    fail at SS and FF
18      ``18_release``              sign-off   +82.1     0      +0.09     29        0      die 352.08 x 176.04 um
19      ``19_netlist_x_trace``      netlist    n/a       n/a    n/a       n/a       n/a    link up at SS and FF, 3 seeds
20      ``20_route_overflow``       GDS        +29.9     0      +3.2      0         0      die 352.08 x 176.04 um
21      ``21_release``              sign-off   +37.6     0      +1.0      0         0      die 352.08 x 176.04 um
22      ``22_test_mode_in_bench``   bench      n/a       n/a    n/a       n/a       n/a    mutants 28 of 30, 19 of 20
23      ``23_release``              sign-off   +37.6     0      +1.0      0         0      die 352.08 x 176.04 um
24      ``24_root_eco``             ECO        +37.6     0      +0.28     n/a       0      die 352.08 x 176.04 um
25      ``25_release``              sign-off   +37.6     0      +0.28     0         0      die 352.08 x 176.04 um
26      ``26_match_eco``            ECO        +37.5     0      +2.07     n/a       0      die 352.08 x 176.04 um
27      ``27_release``              sign-off   +37.5     0      +2.07     0         0      die 352.08 x 176.04 um
28      ``28_view_checks``          views      n/a       n/a    n/a       n/a       n/a    models 7.8 ps over at scan pins
29      ``29_release``              sign-off   +37.5     0      +2.07     0         0      die 352.08 x 176.04 um
30      ``30_notch_eco``            ECO        +37.5     0      +2.65     n/a       0      nothing in the notch
31      ``31_release``              sign-off   +37.5     0      +2.65     0         0      rate change fails by 0.1 ps
32      ``32_notch_root_match``     ECO        +37.5     0      +2.64     n/a       0      root edges match again
33      ``33_release``              sign-off   +37.5     0      +2.64     0         0      release 1.6, all passed
34      ``34_link_eco``             ECO        +21.6     0      +5.2      n/a       0      link-layer ECO
35      ``35_release``              sign-off   +39.7     0      +2.76     0         0      release 1.7, one script open
36      ``36_signoff``              sign-off   +39.7     0      +2.76     0         0      register name fixed, all passed
37      ``37_regs_eco``             ECO        +21.6     0      +5.2      n/a       0      register reset copies
38      ``38_release``              sign-off   +39.7     0      +2.89     0         0      release 1.8, all passed
======  ==========================  =========  ========  =====  ========  ========  =====  =============================

n/a: not applicable at that stage. n/r: not recorded for that run. Run 24's
slacks are those of the sign-off slack check on the ECO database. Every
layout run placed the depth-4 netlist at 53.3% starting utilization of the
L core.
