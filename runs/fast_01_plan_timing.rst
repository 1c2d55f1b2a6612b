.. ==========================================================================
.. fast_01_plan_timing.rst   Release 1.2 timed at 888 ps for the fast grade
.. ==========================================================================

==========================================
Release 1.2 timed at 888 ps for the grade
==========================================

The plan of the 9.0 GS/s grade (specification, section 11) rests on release
1.2's released databases timed at the grade's period of 888 ps: the tile's
final netlist and sign-off extraction, and the ECO top's
(``ical_top-eco1``), as the sign-off command wrote them for the release
build. No layout was made. The constraints read the period from
``CLK_PERIOD_PS``.

Runs
====

The project's flat checks ran on the release data with the grade's period
(4 timer threads). Below, <rel12> is the release build's folder and <plan
folder> one outside the project.

.. code-block:: text

   make -k GRADE=fast flat-timing flat-margin TARGET_DATA=signoff TARGETS_DIR=<plan folder>/targets \
     TARGET_TOP_NETLIST=<rel12>/signoff/ical_top-eco1/layout/final.v \
     TARGET_TILE_NETLIST=<rel12>/signoff/ical_tile/layout/final.v \
     TARGET_TOP_DEF=... TARGET_TILE_DEF=... \
     'top_spef=<rel12>/signoff/ical_top-eco1/parasitics/$(1).spef' \
     'tile_spef=<rel12>/signoff/ical_tile/parasitics/$(1).spef'

Both checks failed, as expected at 888 ps, on the setup of the whole design
alone. Every broadcast group and every loss stayed within its bound.

.. code-block:: text

   FAIL  SS design setup: worst slack -14.9 ps, total -4188.7 ps
   SS      step_enable         95.3      71.9        276       48         8
   SS      bin_broadcast      130.2     140.8       4864     4864         -
   SS      commit             182.6     178.2        584        -         -
   FF      step_enable        452.0      31.0        276       48         8
   SS setup accumulator: 712 endpoints, largest loss 37.5 ps at u_tile1/g_engine[2].u_engine.addend_1[28]$_DFF_P_/D, flat slack at least 36.9 ps; within the margin of 75 ps
   SS setup others: 3360 endpoints, largest loss 0.5 ps at u_tile1/g_engine[2].u_engine.b_0[14]$_DFF_P_/D, flat slack at least -14.9 ps; within the margin of 10 ps
   SS hold accumulator: 3510 endpoints, largest loss 61.2 ps at u_tile3/g_engine[0].u_engine.addend_1[24]$_DFF_P_/D, flat slack at least 53.6 ps; not bound at SS
   FF hold accumulator: 4080 endpoints, largest loss 34.6 ps at u_tile3/g_engine[0].u_engine.addend_1[24]$_DFF_P_/D, flat slack at least 26.1 ps; within the margin of 45 ps
   FF hold others: 75504 endpoints, largest loss 3.1 ps at u_tile2/g_engine[0].u_engine.b_0[8]$_DFF_P_/D, flat slack at least 13.0 ps; within the margin of 15 ps

The classes came from timer sessions of their own, kept outside the
project, on the same data and the same libraries as the flat checks. Each
wrote every endpoint within 300 ps of failing (worst path each) and, for the
failing setup paths, their data path cells. The sessions were the tile alone
with ``ical_tile.sdc`` at SS and FF, the tile with the repair constraints
(``repair.sdc``, accumulator margins of 50 and 75 ps) at SS, the top alone
with the tile's SS and FF views of the release build, and both levels flat
at SS and FF. The top alone and flat give the figures below, which agree
with the flat checks above.

.. code-block:: text

   tile alone SS   worst setup -14.90 tns -517.34    worst hold 31.37
   tile alone FF   worst setup 89.78                 worst hold 11.65
   top alone SS    worst setup -12.64 tns -51.78     worst hold 40.56
   top alone FF    worst setup 218.75                worst hold 16.18
   flat SS         worst setup -14.90 tns -4188.67   worst hold 31.40
   flat FF         worst setup 222.50                worst hold 12.99

Failing paths
=============

The 79 failing endpoints of the tile and the 13 of the top are listed below
by start and end. Flat, each tile path fails in all eight copies with the
same slack (645 endpoints), and the flat TNS is that of eight tiles and the
top within 1.8 ps.

=============================================================  =====  ========  =========
Start to end, setup at SS                                      Count  WNS ps    TNS ps
=============================================================  =====  ========  =========
``g_engine*.u_engine.b_0`` to ``product_low``                  19     -14.9     -133.1
``g_engine*.u_engine.b_0`` to ``product_high``                 21     -13.0     -108.9
``u_corrector.x3_s4`` to ``acc_high_s5``, ``acc_sticky_s5``    14     -14.2     -120.6
``u_corrector.x2_s3`` to ``quadratic_s4``                      12     -12.7     -78.4
``u_corrector.c1_s2``, ``x_s2`` to ``linear_s3``               7      -10.4     -46.3
``u_corrector.x_s2`` to ``cube_s3``                            1      -0.5      -0.5
``u_stepper.coef`` to ``u_results.res_data``                   1      -12.6     -12.6
``u_gradient.group`` to ``stage_high``, ``stage_up``           2      -11.1     -13.1
``g_engine*.u_engine.last_2`` to ``u_gradient.total``          2      -3.7      -3.8
``u_combiner.u_cmul.b_re_q`` to ``sum_im`` (top)               5      -12.6     -27.9
``u_combiner.u_trim.lane`` to ``range_lanes`` (top)            6      -9.0      -15.2
``u_combiner.u_update.step`` to ``err_data_n`` (top)           1      -8.7      -8.7
``u_cfg.u_regs.carrier_prog`` to ``u_tracker`` (top)           1      -0.01     -0.01
=============================================================  =====  ========  =========

No port, broadcast, SRAM or accumulator path fails, and no hold check fails
at either corner. The tile's closest ports at their budgets are the scan
enable into the clock gates' test enables (+15.3 ps) and ``cfg_addr`` to
``cfg_rdata`` (+17.1 ps).

Estimates
=========

The SLVT counts take the cells of every setup path below a bound, once each,
and their TT leakage as found and at the SLVT twin, as the mean over the
Liberty leakage states. The leakage of a cell therefore ignores the state
probabilities that the sign-off power analysis uses.

=========================================  ======  ========  =========  ============
Paths                                      Cells   RVT/LVT   SLVT       Leakage
                                                             already    added
=========================================  ======  ========  =========  ============
Tile, failing                              840     625       215        +9.75 uW
Tile, below 10 ps, accumulators at 50 ps   1,111   854       257        +13.48 uW
Tile, below 10 ps, accumulators at 75 ps   1,369   1,003     366        +16.16 uW
Top's own, failing                         122     38        84         +0.91 uW
Top's own, below 10 ps                     323     98        225        +2.25 uW
=========================================  ======  ========  =========  ============

Release 1.2's SLVT counts (``slvt_share.py`` on the release netlists) are
1,961 of 24,958 cells in the tile, 6,947 of 37,152 in the top's own and
22,635 of 236,816 in all, 9.56%.

Power and drop were not run. Power at 1.125 GHz scales the dynamic power
of release 1.2's sign-off runs (tile 10.712 mW of 10.749, top's own cells
7.177 of 7.302, SRAMs' Liberty power 23.016 of 24.047) by 1.125 / 1.0625 and
keeps the leakage. The drop scales the sign-off drop files (``ir_combined.py``
on the release folders: tile VDD 1.87 mV and VSS 2.01 mV, top VSS 15.43 mV
at ``u_feeder7.u_sram.u_macro``) by 1.060 in the tile and 1.067 in the top.

Before and after
================

The table compares release 1.2's sign-off figures at 941 ps with the same
databases at 888 ps.

==============================  ==================  ==================
Figure                          941 ps, sign-off    888 ps, this run
==============================  ==================  ==================
Tile setup, SS                  +38.3 ps            -14.9 ps, 79 ends
Tile hold, FF                   +11.2 ps            +11.7 ps
Top setup, SS                   +40.6 ps            -12.6 ps, 13 ends
Top hold, FF                    +16.2 ps            +16.2 ps
Flat setup SS / hold FF         +38.1 / +13.0 ps    -14.9 / +13.0 ps
Step enable, flat SS            +148.3 ps           +95.3 ps
Accumulator loss, SS setup      37.5 ps             37.5 ps
Accumulator loss, FF hold       34.6 ps             34.6 ps
==============================  ==================  ==================

Sign-off timing at 888 ps
=========================

The port slacks of the class sessions did not follow from release 1.2's
sign-off timing, so both databases were timed again at 888 ps by the
sign-off command's own timing check. Its configurations, outside the
project, take the grade's limits and shared settings with release 1.2's
netlists, layouts, tile views and design files at 888 ps:

.. code-block:: text

   signoff run <fg7>/tile.toml --only timing -j 4 --out <fg7>/tile_out
   signoff run <fg7>/top.toml --only timing -j 4 --out <fg7>/top_out

   fail setup/func/SS: -0.014696 ns (at least 0), g_engine[2].u_engine.b_0[1]$_DFF_P_/QN to
        g_engine[2].u_engine.product_low[40]$_DFF_P_/D; 68 of 17153 endpoints miss, by 0.3885 ns in all
   output_setup/func/SS: 0.047306 ns, cfg_addr[0] to cfg_rdata[1]
   hold/func/FF: 0.0112 ns, scan_in[1] to u_results.res_data[20]$_DFF_P_/SI
   fail setup/func/SS: -0.012399 ns (at least 0), u_combiner.u_cmul.b_re_q[1]$_DFF_P_/QN to
        u_combiner.u_cmul.sum_im[37]$_DFF_P_/D; 10 of 14634 endpoints miss, by 0.04752 ns in all
   fail min_period/func/SS: -0.014901 ns (at least 0), u_tile0/clk; 8 of 8 endpoints miss

Every port group of sign-off at 888 ps is its 941 ps slack less the change
of its inside time (29.2 ps at 45%, 26.5 ps at 50%, 13.3 ps on the read
path), so the check follows the period. Against the sessions, the worst
path of every input group agrees within 0.3 ps, and paths from input ports
agree within 0.4 ps at all but 58 of 14,674 endpoints. Every path to an
output port is 16.6 to 22.7 ps better in sign-off, at setup and at hold
alike, and the read path 30.2 ps. A change of the same sign at setup and
hold points to clock reconvergence pessimism. A session report of the read
path shows it: there the port delays refer to
``g_engine[1].u_engine.states[84]``, behind a clock gate, where sign-off
takes the register at the mean arrival (``g_engine[2].u_engine.queue[44]``,
192.5 ps), and the session removes none of the pessimism of the reference's
own clock path, launched late (207.5 ps) and captured early (177.4 ps),
30.1 ps apart. Sign-off's read path is better by that amount. Some register paths
also read up to 48 ps better in sign-off, chiefly into the accumulators
(226 endpoints over 1 ps), and every failing one 0.2 to 0.4 ps better, so
the tile fails at 68 endpoints instead of 79 and the top at 10 instead of
13. Why those register paths differ was not traced, since sign-off reports
its five worst paths alone.

===================================  =============  =============
Figure at 888 ps, SS                 Sessions       Sign-off
===================================  =============  =============
``cfg_addr`` to ``cfg_rdata``        +17.1 ps       +47.3 ps
Tile ``res_data``                    +142.4 ps      +159.2 ps
Tile scan enable                     +15.3 ps       +15.0 ps
Top ``cor_data``                     +182.3 ps      +216.5 ps
Top ``trim_code``                    +93.5 ps       +119.7 ps
Top ``adc_data``                     +215.1 ps      +229.4 ps
Tile setup, failing                  -14.9 ps, 79   -14.7 ps, 68
Top setup, failing                   -12.6 ps, 13   -12.4 ps, 10
Tile hold, FF                        +11.7 ps       +11.2 ps
===================================  =============  =============

The specification's port table (section 11.1) and the tile and top columns
of its class tables (section 11.2) now give sign-off's figures. The flat
column stays that of the sessions, since sign-off times each level alone.
The top's minimum period check fails because the tile's views of release
1.2 give its clock pin a minimum period of 902.9 ps, its own worst setup
path, so it fails with the tile.

Unchecked
=========

The class sessions read the platform's sequential libraries, where the
sign-off command reads its own copy of them, so the tile's hold at FF reads
+11.7 ps there against sign-off's +11.2 ps at 941 ps. Hold does not depend on
the period, and the flat checks read the same libraries as the sessions.

The crossings and asynchronous inputs were not within the 300 ps window
of the class sessions, so only their bound (over +300 ps) is known. The top
alone was timed with the tile's views as the release build wrote them, at
941 ps, whose arcs do not depend on the period. Whether the SLVT swaps close
the failing paths was not timed, and the synthesized area of 3,738.8 um2 at
888 ps is that of the grade's own synthesis, not repeated here.
