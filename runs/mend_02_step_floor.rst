.. ==========================================================================
.. mend_02_step_floor.rst   Mend of the tile's coefficient step, laid out
.. ==========================================================================

===================================================
mend_02: the tile's coefficient step, laid out once
===================================================

The tile's gradient unit formed the coefficient step d_j = +16383 for a
gradient G_j that lies in [-16384.5, -16384) after its step shift, where
the specification, section 2.6, gives -16384. Its range flags are those of
the quotient rounded toward minus infinity, and the comparison of the
rounded value with 16383 came before the flag of a quotient below range:
for such a gradient the quotient is -16385, its low 15 bits read +16383,
and the rounded value +16384. The flag below range now comes first (commit
baba6c4). Every delivered top of both grades holds the tile, and the mend
was laid out once in each grade, in a development build with eight threads
a layout run: the tile and release 1.1's top with ECO 1 and its mends on
that top at 8.5 GS/s, and the base tile and the base top with ECO 2 on that
top at 9.0 GS/s.

Other units that round and then saturate
========================================

The RTL of every unit that rounds and then saturates was read against the
operators of the specification (sections 2.1 to 2.7 and 4.3). Only the trim
unit takes its range flag before rounding, and its window of 13 bits is one
more than the 12-bit step, so a quotient outside the window lies beyond the
step's range after rounding too and saturates the same way. The corrector
(y, x3), the Goertzel engines' results and regressor cuts, the complex
multiplier, the combiner's means and its cut of M_1, and the tracker's
kernel product saturate the rounded value itself, in a width that the
rounding does not overflow. No other unit changed. This is a reading of the
RTL, not a proof.

The case and the fault
======================

The model's case ``step_floor`` (verification plan, section 10.2) gives
lane 1 a G_3 of -4,194,378 at its one loop commit, -16384.29 after a shift
of 8, while every other lane's d_3 saturates at +16383; the generator
asserts d_3 and the new c3 of lanes 0 to 2 (4,911, 9,861 and 1,573). The
fault ``gradient_floor_order`` gives the gradient unit back its order before
the mend, line for line; the copies differ from commit 6ff8277's RTL in the
mend's comment alone. On commit 9a351ba ``make fault-check`` gave, in 24 s
for its twelve runs::

   design     fault                 case           clean   faulted
   release11  trim_saturation_sign  trim_polarity  PASS    FAIL   trim_code ... (11 errors)
   release11  gradient_floor_order  step_floor     PASS    FAIL   cor at stimulus cycle 2521 ... (20 errors)
   eco1       trim_saturation_sign  trim_polarity  PASS    FAIL   trim_code ... (14 errors)
   eco1       gradient_floor_order  step_floor     PASS    FAIL   cor at stimulus cycle 2521 ... (20 errors)
   eco2       trim_saturation_sign  trim_polarity  PASS    FAIL   trim_code ... (14 errors)
   eco2       gradient_floor_order  step_floor     PASS    FAIL   cor at stimulus cycle 2521 ... (20 errors)
   FAULTS PASS: 6 faults run, 0 unexpected

Each faulted run of ``step_floor`` read 216 corrected samples wrong, all
eight lanes from sample 2521 on (lane 0 0xC7D6 where 0xC819 was expected),
and c3 of all eight lanes in the post reads at its staged value. The model
tests of the released tree and of both patched copies passed (94, 110 and
120 tests).

Layouts
=======

``make layouts`` rebuilt both grades from the new tile netlist (21,299
synthesized cells, 63 more than before). The 9.0 GS/s tile's flow ended
at -11.95 ps on ``cfg_addr[1]`` to ``cfg_rdata[5]``, the read path, which
the flow's session times from a register behind a clock gate (run record
fast_02); the sign-off command gave the tile +21.3 ps, and no repair was
made.

The top's pins
==============

The first sign-off of ECO 1 failed ``frozen`` and ``rebuilt`` on its frozen
table, whose removed gates and new registers are excepted by name, and the
new layout names its gates afresh; ``make eco1-frozen`` wrote the table
again. The first sign-off of the fast top then failed ``rebuilt``: release
1.1's top, laid out again, had let the pin placer move 279 of its 415 pins
within their regions, by up to 12.7 um, so that the pin list that ``make
eco1-pins`` writes from ECO 1 differed from the committed one, which the
fast grade places. ECO 1 would have handed over pins other than release
1.2's. Release 1.1's top now places the pins of
``flow/ical_top/release_1_2_pins.tcl`` as the fast grade does (commit
fe53fda), and the 8.5 GS/s top and ECO 1 were laid out again; the pin list
rebuilt from ECO 1 then equalled the committed one byte for byte, and ECO
1's frozen table was written again. The first run of release 1.1's top,
with the pins as placed, passed (top run 36 of the runs' index) and is
superseded; ECO 1's first run failed, and the runs of ECO 1 and of the
fast top that had started before the pins were fixed were stopped. None
of their figures stands in runs/signoff.csv.

Sign-off
========

Sign-off ran on the two tiles first, since a top's ``levels`` check needs a
passing run of its tile on the same GDS, then on the four tops, up to three
at a time with five or six threads each (``signoff run ... --record``). The
runs of the tops shared the machine with one another and, in part, with the
project's own checks and CI, so their times are not comparable with
earlier records. Every level passed::

   SIGNOFF PASS ical_tile: 27 passed
   SIGNOFF PASS ical_tile_fast: 27 passed
   SIGNOFF PASS ical_top: 30 passed
   SIGNOFF PASS ical_top-eco1: 31 passed
   SIGNOFF PASS ical_top_fast-eco2: 31 passed
   SIGNOFF PASS ical_top_fast: 31 passed

============================  ============  ============  ============  ============  ============  ============
Figure (sign-off)             Tile          Base tile     Top           ECO 1         Base top      ECO 2 top
============================  ============  ============  ============  ============  ============  ============
Setup, func SS (ps)           +32.8         +21.3         +64.5         +44.4         +39.2         +39.2
Setup, func FF (ps)           +110.9        +89.9         +278.1        +277.6        +149.4        +149.2
Hold, func SS (ps)            +26.3         +27.3         +40.3         +40.6         +37.7         +37.9
Hold, func FF (ps)            +6.1          +11.4         +17.8         +17.9         +17.7         +17.7
Power, workload at TT (mW)    10.64         11.40         140.8         140.9         150.3         150.3
IR drop VDD / VSS (%)         0.34 / 0.22   0.30 / 0.25   1.18 / 2.20   1.18 / 2.20   1.26 / 2.34   1.26 / 2.34
Synthesized cells             21,299        21,299        25,230        24,930        25,343        24,926
Lines covered (%)             98.61         98.61         99.27         99.29         99.29         99.29
Branches covered (%)          98.06         98.06         99.03         99.06         99.06         99.06
Mutants, control (%)          87, 85        87, 85        90, 95        90, 95        90, 95        90, 95
============================  ============  ============  ============  ============  ============  ============

ECO 1 added 882 cells and removed 262 (goals 1,246 and 448), moved and
resized none, and routed 2,225 nets again (goal 4,298); the ECO stage's own
count was 862 cells and 1,651 nets before the shift-hold buffers, with
+21.3 ps of setup at SS and +13.4 ps of hold at FF on its own extraction.
ECO 2 added, removed, moved and resized no cell and rerouted 19 nets (goal
40). The mutants' survivors are the seven of the tile and the four of the
top listed in the verification plan, section 5.2. Line and branch coverage
of the tops is below the 99.41% and 99.19% of run record mend_01, since the
new branch of the gradient unit for a quotient of 16383 that rounds up is
taken by no run (verification plan, section 5.3). The benches of ECO 1 and
ECO 2 passed all twelve runs, ``corners+step_floor`` among them, and the
gate-level simulation passed 24 of 24 runs on each top.

Own checks
==========

The project's own checks of ``make signoff`` ran on the same layouts, step
by step (the four-state reset check, the scan shift and the floorplan and
scan checks of every top, the target checks and flat margins, the reference
and spare checks, ECO 1's and ECO 2's checks, the mask comparison, the
adjacent-commit, mend and fault checks, and the pictures):

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
Reset and scan shift, all tops and     pass; 6,143 samples; 4 and 32 chains
tiles
Floorplan and scan, release 1.1's      pass; 415 pins on their edges, channels
top, ECO 1, base top, ECO 2            10.098 um, segments 193 to 195
Target checks, release 1.1's top       pass; flat setup +29.1 ps SS, hold
and ECO 1                              +12.7 ps FF; step enable +237.3 /
                                       +557.1 ps (ECO 1)
Flat margins, 8.5 GS/s                 pass; largest loss 50.3 ps setup and
                                       24.1 ps hold at the accumulators, 3.9
                                       and 10.2 ps elsewhere
Target checks, ECO 2                   pass but the flat margins; flat setup
                                       +23.0 ps SS, hold +11.7 ps FF
Flat margins, 9.0 GS/s (ECO 2)         FAIL: gradient class setup loss 13.6 ps
                                       at u_tile7/u_gradient.total[1], margin
                                       10 ps, flat slack +39.6 ps
Target checks, base top                pass but the flat margins; flat setup
                                       +23.0 ps SS, hold +11.7 ps FF
Flat margins, 9.0 GS/s (base top)      FAIL: the same class and endpoint,
                                       13.6 ps over 10 ps
Reference check                        pass; 0.14 ps apart
Spares, base tile / base top           pass; 513 cells, 1.50%, reach 11.2 um /
                                       912 cells, 1.95%, reach 37.8 um
ECO 2 spares taken, masks              6 of 6 drive a net; 6 masks changed
                                       (M2 to M4, V1 to V3)
Adjacent-commit case                   pass; 24 runs, 2 listed misses
Mended-rule cases                      pass; 28 runs, 13 listed misses
Fault check                            pass; 6 faults run, 0 unexpected
=====================================  ==========================================

The failing margin was not traced. Flat timing at both grades passes, and
the same check passed at release 1.3 (run record fast_03), with 16.4 ps of
hold loss in this class. The tile's flow keeps a hold margin on the
gradient's registers and no setup margin of its own there; a setup margin
would need the base tile, the base top and ECO 2 laid out again, which was
not done here.
