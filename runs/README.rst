.. ==========================================================================
.. README.rst   Layout and sign-off runs of both levels
.. ==========================================================================

====
Runs
====

Each run below that decided something has a record of its own in this
folder, named in the second column. WNS, TNS and hold are the worst setup
and hold slack in ps at the stage reached: on placement estimates and ideal
clocks after placement, on global routes after global routing, and on
extracted wires after routing, at SS for setup and at the worse of SS and FF
for hold. Overflow counts gcell edges over the global router's capacity,
and DRC the detailed router's violations. Area is the die's. A dash marks a
figure that the run did not reach; runs/signoff.csv holds the figures of the
last whole sign-off run of each level.

The table lists the runs of the top level.

==  ======  =========================  ========  ==========  ========  ==========  =======  ========
No  Record  Stage reached              WNS       TNS         Hold      Overflow    DRC      Area um2
==  ======  =========================  ========  ==========  ========  ==========  =======  ========
1   01      placement                  -45.8     -567.4      -         -           -        84,375
2   01      placement                  0.0       0           -         -           -        84,375
3   02      clock tree                 +24.5     0           +20.0     -           -        84,375
4   04      global route, pin access   -         -           -         -           -        84,375
5   03      global route               -         -           -         22,540      -        84,375
6   03      global route               -         -           -         550         -        90,822
7   03      global route, flow repair  -         -           -         GRT-0232    -        90,822
8   03      global route               +23.2     0           +20.0     32          -        90,822
9   03      global route               +18.8     0           +20.0     6           -        92,383
10  03      global route               +21.8     0           +20.0     11 (0)      -        92,383
11  04      detailed route, access     -         -           -         11 (0)      -        92,383
12  04      detailed route             -         -           -         39 (0)      1,173    92,535
13  05      routed, partial sign-off   +28.3     0           +12.6     17 (0)      0        92,535
14  02, 05  ECO, partial sign-off      +56.5     0           +17.1     38 (0)      0        92,535
15  06      ECO, whole sign-off        +59.8     0           +16.3     21 (0)      0        92,535
16  08      ECO, sign-off to DRC       -         -           -         31 (0)      0        92,535
17  08      ECO, whole sign-off        +56.9     0           +16.1     35 (0)      0        92,535
18  09, 11  clean build, whole         +67.9     0           +0.6      6 (0)       0        92,535
            sign-off, failed
19  11      ECO, port buffers only     +34.8     0           +16.6     80 (0)      0        92,535
20  11      ECO, repair of every net   +25.3     0           +16.6     80 (0)      0        92,535
21  11      ECO, test_mode and ports,  +41.6     0           +11.5     80 (0)      0        92,535
            partial sign-off
22  11      clean build, whole         +41.6     0           +11.5     80 (0)      0        92,535
            sign-off, passed
23  11      release build, e2d031f     +41.6     0           +11.5     80 (0)      0        92,535
24  11      release build, cce926a     +41.6     0           +11.5     80 (0)      0        92,535
25  13      clock tree of run 24,      -         -           +20.0     -           -        92,535
            mode shift repaired
26  05, 13  new tile margins, whole    +44.8     0           +16.5     23 (0)      0        92,535
            sign-off, views unpadded
27  17      release 1.1 clean build,   +40.7     0           +18.0     30 (0)      0        92,535
            whole sign-off, passed
28  17      release build, b3ad4fd     +40.7     0           +18.0     30 (0)      0        92,535
29  18      ECO 1, first whole ECO,    +32.3     0           +3.5      -           0        92,535
            parasitics and equiv
            failed
30  18      ECO 1, cones copied,       +40.6     0           +16.2     -           0        92,535
            partial sign-off
31  18      ECO 1, whole sign-off,     +40.6     0           +16.2     -           0        92,535
            passed, recorded
32  18      release build, 01e4d18,    +40.6     0           +16.2     -           0        92,535
            ECO 1 and both levels
33  m01     ECO 1 with the mends,      -         -           -         -           -        92,535
            trim copy in the trim
            unit, stage failed
            (moved cell)
34  m01     ECO 1, copy in the         +23.2     0           +10.8     -           0        92,535
            registers, whole sign-off
            failed (equiv, gatesim)
35  m01     ECO 1, cone search         +39.2     0           +16.1     -           0        92,535
            mended, whole sign-off,
            recorded
36  m02     mended tile, pins placed   +47.5     0           +13.0     -           0        92,535
            freely, whole sign-off
37  m02     ECO 1 on top 36, whole     -         -           -         -           -        92,535
            sign-off failed (frozen,
            rebuilt)
38  m02     mended tile, pins of       +64.5     0           +17.8     -           0        92,535
            release 1.2, whole
            sign-off, recorded
39  m02     ECO 1 on top 38, whole     +44.4     0           +17.9     -           0        92,535
            sign-off, recorded
==  ======  =========================  ========  ==========  ========  ==========  =======  ========

The table lists the runs of the tile.

==  ======  =========================  ========  ==========  ========  ==========  =======  ========
No  Record  Stage reached              WNS       TNS         Hold      Overflow    DRC      Area um2
==  ======  =========================  ========  ==========  ========  ==========  =======  ========
1   01      placement, no repair       -97.9     -8,826      -         -           -        6,782
2   01      placement, setup repair    +25.0     0           -         -           -        6,782
3   01      placement, barred cells    +26.8     0           -         -           -        6,782
4   01      routed, hold margin 10 ps  +8.6      0           +2.4      -           0        6,782
5   01      routed, hold margin 20 ps  +10.4     0           +13.3     -           0        6,782
6   01      placement, final RTL       +20.0     0           -         -           -        6,782
7   02      whole sign-off             +24.3     0           +11.4     -           0        6,782
8   03      whole sign-off, passed     +24.3     0           +11.4     -           0        6,782
9   04      routed, margins 55 and     +32.5     0           -         -           -        6,782
            30 ps, trial
10  11      clean build, whole         +63.9     0           +22.2     -           0        6,782
            sign-off, passed
11  11      clean build, whole         +63.9     0           +22.2     -           0        6,782
            sign-off, passed
12  11      release build, e2d031f     +63.9     0           +22.2     -           0        6,782
13  11      release build, cce926a     +63.9     0           +22.2     -           0        6,782
14  05      accumulator margins,       +38.3     0           +11.2     -           0        6,782
            whole sign-off
15  17      release 1.1 clean build,   +38.3     0           +11.2     -           0        6,782
            whole sign-off, passed
16  17      release build, b3ad4fd     +38.3     0           +11.2     -           0        6,782
17  m01     clean build, whole         +38.3     0           +11.2     -           0        6,782
            sign-off, recorded
18  m02     mended gradient unit,      +32.8     0           +6.1      -           0        6,782
            whole sign-off, recorded
==  ======  =========================  ========  ==========  ========  ==========  =======  ========

The table lists the runs of the 9.0 GS/s grade. Its figures are flat, both
levels timed together, at 888 ps.

==  ======  =========================  ========  ==========  ========  ==========  =======  ========
No  Record  Stage reached              WNS       TNS         Hold      Overflow    DRC      Area um2
==  ======  =========================  ========  ==========  ========  ==========  =======  ========
1   01      release 1.2's tile and     -14.9     -4,188.7    +13.0     -           -        92,535
            ECO top, timed at 888 ps
2   02      first layouts, flow's      +18.4     0           +12.2     -           0        92,535
            data, flat margins failed
3   02      tile 2, top 2's repair     -23.1     -23.1       +17.4     -           0        92,535
            stage failed (top alone)
4   02      top 2, second repair       +15.6     0           +12.2     -           0        92,535
            round
5   02, 03  tile 2 and top 2, whole    -         -           -         -           0        92,535
            sign-off failed
6   02      top 3, release 1.2's       +25.6     0           +17.3     -           0        92,535
            pins, repair stage failed
            (top alone)
7   02      tile 8 and top 4, flow's   +17.2     0           +11.9     -           0        92,535
            data
8   03      tile 8 and top 4, whole    +24.0     0           +11.6     -           0        92,535
            sign-off, recorded
9   03      release build, fd8f916,    +24.0     0           +11.6     -           0        92,535
            all five levels
10  m01     mended base top, repair    +37.0     0           +17.8     -           0        92,535
            stage failed (one slew
            violation, top alone)
11  m01     base tile and mended base  +21.7     0           +11.9     -           0        92,535
            top, whole sign-off,
            recorded
12  m01     ECO 2 on the mended base,  +21.7     0           +11.9     -           0        92,535
            whole sign-off, recorded
13  m02     base tile with the mended  +23.0     0           +11.7     -           0        92,535
            gradient unit and base
            top, whole sign-off,
            recorded
14  m02     ECO 2 on base top 13,      +23.0     0           +11.7     -           0        92,535
            whole sign-off, recorded
==  ======  =========================  ========  ==========  ========  ==========  =======  ========

Records are named top_NN_*.rst, tile_NN_*.rst and, for the 9.0 GS/s grade,
fast_NN_*.rst. Runs 3 and 6 of the grade give the top's repair stage alone,
on the flow's extraction, and run 5 the failed whole runs (tile 2 on
``electrical``, top 2 on ``frozen``). Runs 8 and 9 give flat timing on the sign-off
command's netlists and extraction. From run 10 on, the overflow counts edges into the 20%
reserve of the global router, and the number in brackets those over all of
their tracks. Runs 13 to 17 give the
sign-off command's slacks, as do runs 18 and 21 to 24; runs 19 and 20 give
the ECO stage's own figures on its extraction. Runs 16 to 24 have the grid
of run record top_07_power_grid.rst. Runs 18 and 22 (top) and 10 and 11
(tile) are the clean builds of commits 874d74b and 78f49f7, and runs 23
and 24 (top) and 12 and 13 (tile) the release builds.
Record top_12 pads the timing views of both levels and checks them on
the release build's data, with no run of the layout flow. Runs 25 and 26
(top) and 14 (tile) are the first layouts of release 1.1's changes, and
runs 27 (top) and 15 (tile) its clean build, commit 7a283df, and runs 28
(top) and 16 (tile) its release build, commit b3ad4fd.
Records base_01, base_02 and mend_01 are named by their subject, and
mend_01 holds runs m01 of the three tables: its top runs 33 and 34 give the
ECO stage's own figures, and runs 10 to 12 of the grade the top's repair
stage alone and then flat timing on the sign-off command's netlists and
extraction. The tile's run 17 gives the 8.5 GS/s tile, rebuilt from an
empty folder to the same figures.
Record fast_04 traces the fast top's view check miss and checks the
hand-off views of both grades on release 1.3's release build, with no run
of the layout flow.
Record mend_02 holds runs m02 of the three tables: top run 36 is release
1.1's top with the mended tile and its pins placed by the pin placer,
superseded by run 38 with release 1.2's pins, and its ECO 1 (run 37)
failed on the frozen table of the earlier names. Runs 36 to 39 and tile run
18 give the sign-off command's slacks, and runs 13 and 14 of the grade flat
timing on the sign-off command's netlists and extraction.
Record latency_01 times the reads of the interface specification, section
6, for every count and phase on both grades' ECO copies, with no run of the
layout flow.
Record faults_01 puts a one-line fault of the trim unit into release 1.1,
ECO 1 and ECO 2 and runs the case that shows it, with the sign-off
command's bench, coverage and mutants on both ECO copies, and no run of the
layout flow.
