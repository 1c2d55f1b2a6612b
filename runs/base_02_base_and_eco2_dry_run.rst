.. ==========================================================================
.. base_02_base_and_eco2_dry_run.rst   Closed base and ECO 2 dry run
.. ==========================================================================

=============================================
base_02: the closed base and the ECO 2 dry run
=============================================

The grade's tile and top were laid out again, and ECO 2 on the routed top
by its stage, in a development build with eight threads a run. The layouts
were made three times in the session, as the causes below were found; the
figures are those of the last, from commit bb93b62 (``make GRADE=fast final-tile views-tile
eco-top``, ``make GRADE=fast eco2-top``). Sign-off ran on the tile and on
the ECO top (``signoff run ... -j 10``), and on the base top last, once release 1.2's
routed top was built for its frozen check.

Slew violations of the top
==========================

The base top's repair stage had stopped on 60 slew violations (run record
base_01), and again on 90 with this session's first layout. The report of
the repaired database named the cause::

   spare_c03_sdfhx1_0/SE    320.0  1814.8  -1494.8 (VIOLATED)
   spare_c17_sdfhx1_0/SE    320.0  1814.0  -1494.0 (VIOLATED)

Every spare flop of the top hung on the one leaf net of ``scan_en`` that
drove most scan enables, a wire across the whole die. The scan enable is
held by case analysis, so no repair buffered it. Each cluster now joins the
scan-enable leaf nearest to it, and the repair stage ends with no slew
violation. The tie nets, the first suspect, were not the cause.

Spares
======

The first spare check of the top found points of the port strips 90.7 um
from any cluster, since the strips take only their members. Each strip now
holds a cluster every 50 um as a member of its region. ``HB1xp67`` joined
each cluster for a while as a hold delay cell, and the fast tile's floorplan
check in CI failed on it as a barred master (the design bars the platform's
small cells everywhere), so the clusters' buffers serve for hold instead.

=====================  ==========  ==========
Spare check (routed)   Tile        Top
=====================  ==========  ==========
Clusters               27          48
Spare cells            513         912
Spare area             61.4 um2    109.2 um2
Share of other cells   1.49%       2.01%
Reach (limit)          11.4 um     37.9 um
                       (12 um)     (40 um)
=====================  ==========  ==========

ECO 2's nets in the base
========================

The first dry run on this base refused the change: three touched nets had
base wiring above metal 4::

   touched_net _27660_ M1,M2,M3,M4,M5 (old D of cmt_stb)
   touched_net net1404 M1,M2,M3,M4,M5 (cmt_stb QN)
   touched_net net7542 M1,M2,M3,M4,M5,M6,M7 (core_rst_n QN (reset, active high))

The D net of ``cmt_stb`` crosses 25 um of the sequencer region's height, and
the taps on the commit and reset trees were trunk nets. The base now keeps
the nets that the ECO will touch in metal 2 to metal 4 from global routing
on (7 nets), and the second dry run found every touched net within metal 1
to metal 4 (``nets_outside_layers 0``).

Dry run of ECO 2
================

On the last base the stage took one cluster, a grid cluster inside the
sequencer region (``spare_c13``): SDFHx1, AOI21x1, NAND2x1, AND3x1, AND2x2
and AO21x1. It touched 13 nets of the base, all within metal 1 to metal 4,
and added 6, routed with no violation and no added cell::

   nets_outside_layers 0
   routed_outside_layers 0
   cells_added 0
   router_violations 0
   eco2_func_slow_setup_worst_ps 21.7
   eco2_func_fast_hold_worst_ps 16.2
   eco2_shift_fast_hold_worst_ps 16.4

The layer comparison of the two GDS files (``make GRADE=fast eco2-masks``)
found six masks changed, all in the plan::

   PASS mask_20/0   M2 drawing: XOR 0.9237 um2 in 335 polygons
   PASS mask_30/0   M3 drawing: XOR 11.1481 um2 in 335 polygons
   PASS mask_40/0   M4 drawing: XOR 2.0252 um2 in 124 polygons
   PASS mask_layers 46 layers compared by hierarchy in 246.2 s, 6 differ (M2, M3, M4, V1, V2, V3)

On the second base the sign-off frozen check alone (``signoff run
signoff/ical_top_fast_eco2.toml --only frozen``) had passed all 15 items,
M5 to M9 and V4 to V8 with 0 changes, with 18 nets rerouted against the
goal of 40, and the base was taken as able to take the ECO.

Sign-off
========

The first whole sign-off of the ECO top (second base) passed every check
but two::

   PASS  frozen       15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
           fail ical_tile: no run of its own has judged this GDS
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for ical_top_fast-eco2

The tile had been laid out again after its last sign-off. On the last
base, the tile's sign-off passed, and the ECO top's failed only ``record``:
``runs/signoff.csv`` gets its rows from the recording run of ``make
signoff``, which was not run here::

   SIGNOFF PASS ical_tile_fast: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF FAIL ical_top_fast-eco2 (not signed off): 31 passed; failed:
   record; not applicable: antenna, faults

=========================  ==========  ==========
Figure (sign-off)          Tile        ECO top
=========================  ==========  ==========
Setup, SS func             +21.8 ps    +38.0 ps
Hold, FF func              +11.9 ps    +17.4 ps
Power, workload at TT      11.46 mW    150.62 mW
Cell area                  4,170.3 um2 5,542.3 um2
Nets rerouted (goal 40)    -           19
=========================  ==========  ==========

The tile's sign-off takes ``u_bins.g_word[27].value[13]`` as the port
budgets' reference register at SS, and the flow, ranking at the slow corner
alone, ``u_corrector.u_snap_format.g_stage[2].held[1]``, 0.10 ps apart in
the flow's timer (``make GRADE=fast reference-check``; 0.22 and 0.59 ps on
the earlier layouts).

The own checks of the ECO top (``make GRADE=fast eco2-checks``) passed: the
four-state reset check with ECO 2's copy (2 commits), the scan chain check
and the shift through 32 chains of 1,609 to 1,611 flops, the floorplan and
scan check (95 idle spare flops), and the spare check with the six taken
spares driving their nets. The adjacent-commit case (``make
adjacent-check``) failed at offset 0 on release 1.1, ECO 1 and the base, as
listed, and passed every offset on ECO 2.

The base top's own sign-off passed 31 checks, its frozen check against
release 1.2's routed top among them, with setup +38.0 ps, hold +17.4 ps and
150.62 mW. It failed ``record`` on one figure::

   FAIL  record       19 of 20 items passed
           fail synth_cells: 25373, recorded as 24770 (within 495)

The base synthesizes from its own copy of the sources, whose revision cells
keep the ``ID`` read logic from folding to constants, so the synthesized
netlist is larger than release 1.3's; the whole difference of 603 cells was
not traced. The recording run of ``make signoff`` takes the new figure.

Not run here: the target checks of the ECO
top (flat timing of the step enable, broadcast and commit strobe), its
views and view check, and the release build of the six levels.
