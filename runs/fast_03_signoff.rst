.. ==========================================================================
.. fast_03_signoff.rst   Sign-off of the 9.0 GS/s grade and release 1.3
.. ==========================================================================

===============================================
Sign-off of the 9.0 GS/s grade and release 1.3
===============================================

The grade's levels were signed off on the development build, whose whole
runs recorded the figures of ``runs/signoff.csv``. Layouts took 8 threads,
sign-off runs 5 to 8, and the timer 4.

Development runs
================

The whole runs on the development build are listed below. The failed ones
are those of run record fast_02, whose faults were fixed there.

======  ==========================  =========  =========================================
Level   Layout                      Verdict    Failed, or figures
======  ==========================  =========  =========================================
tile    1, release 1.2's flow       PASS       27 checks, +24.2 / +9.8 ps, 11.17 mW
tile    2, gradient margin          FAIL       electrical: cmt_host meets logic unbuffered
top     2, on tile 2                stopped    frozen: 335 pins moved
tile    7, port buffers held        stopped    grid: 47,548 filler supply pins on no net
tile    8                           PASS       27 checks, +24.6 / +11.3 ps, 11.46 mW
top     4, on tile 8                PASS       31 checks, +30.3 / +17.3 ps, 150.7 mW
======  ==========================  =========  =========================================

The top of layout 2 and the tile of layout 7 were stopped once their
failure showed, since the layout had to change. A first run of top 4 ended
at once with no design file of the grade in the development build, which
had been copied from the release build before its design files were
written, and was run again.

Both whole runs of the final layouts passed, and the figures were recorded
(``runs/signoff.csv``). The tile meets its goal of 11.95 mW with 11.46 mW
and the top its goal of 156.0 mW with 150.7 mW at TT, both estimates since
the SRAM has a typical view only. The top's frozen check held release 1.2's
ports, pins, pin order and outline, and its [[rebuilt]] checks held the bump
list and the pin list to the layouts. The tile has 25,446 placed cells,
488 more than release 1.2's, within the bound of 3,000. The bench ran at
888 ps: latency 12 cycles in every lane, 2,521 cycles an update, six
commits equal in all lanes, coverage 99.40% of lines and 99.19% of
branches at the top, mutants 27 of 30 and 19 of 20.

.. code-block:: text

   SIGNOFF PASS ical_tile_fast: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ical_top_fast: 31 passed; not applicable: antenna, faults, record
   PASS  frozen       4 of 4 items passed

The project's own checks on the same data (``make GRADE=fast target-checks
flat-margin TARGET_DATA=signoff``) passed: flat timing with all eight tiles
at SS and FF, flat margins, clock flat, SLVT, outline, combined drop with
the SRAMs at 3.2 mW, M7 and capture crossings.

.. code-block:: text

   SS      step_enable        184.9      79.0        276       48         8
   SS      bin_broadcast      169.5     123.9       4864     4864         -
   SS      commit             148.2     189.2        584        -         -
   SS      design              24.0      32.2          -        -         -
   FF      design             222.8      11.6          -        -         -
   FF hold gradient: 912 endpoints, largest loss 16.4 ps ... within the margin of 45 ps
   FF hold others: 75384 endpoints, largest loss 3.1 ps ... within the margin of 15 ps
   VSS: worst 2.33% of 0.7 V at any cell of the die
   all (8 tiles)       240411    152283     52509     35619    14.82

The scan shift through the 32 chains of the routed top, the top's
floorplan and scan check (segments of 193 to 194 flops), the four-state
reset check on the patched RTL and the tile's floorplan check (kept die and
start area) passed on the development build as well.


Release run
===========

Release 1.3 was built on a fresh checkout with an empty build folder by
``make signoff RELEASE=1 SIGNOFF_J=14`` and then ``make handoff``. The run
began on commit c983061. The fast levels' release bars compare with figures
that the development build's whole runs recorded, and those runs ended
while the release run was under way, so the checkout was moved to fd8f916
by commits that add the two levels' records and change documents alone,
before the fast levels' runs read them. Five earlier starts of the release
run were stopped, each when a fault of the grade showed or the order of the
runs changed: the fast top's pins and the tile's port buffers, the order
of the sign-off runs, the fast tile's extraction without its design file,
the top's barred cells and slew, and the filler supply pins. Their build
folders were emptied before the next start.

.. code-block:: text

   SIGNOFF PASS ical_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ical_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS ical_top-eco1: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS ical_tile_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ical_top_fast: 32 passed; not applicable: antenna, faults
   real    216m8.364s

Every check of the project's own passed: the four-state reset check on the
released and the patched RTL, scan shift through the tile's 4 and each
top's 32 chains, the top's floorplan and scan check on ECO 1's and on the
fast top's layout, the fast tile's floorplan check, and flat timing, flat
margins, clock flat, SLVT, outline, combined drop, M7 and capture
crossings on each top. The layouts of release 1.2's three levels equal
release 1.2's release build (6_final.def compared), those of the grade
equal the development build's, and the pictures drawn by the run equal the
committed ones.

=======================  ==========  ==========  ==========  ==========  ==========
Figure                   ical_tile   ical_top    ECO 1 top   fast tile   fast top
=======================  ==========  ==========  ==========  ==========  ==========
Setup at SS, ps          +38.3       +40.7       +40.6       +24.6       +30.3
Hold, ps                 +11.2       +18.0       +16.2       +11.3       +17.3
Power at TT, mW          10.75       141.31      141.34      11.46       150.67
Checks passed            28          31          32          28          32
=======================  ==========  ==========  ==========  ==========  ==========

``make handoff`` then wrote the views of both grades and checked them
against their layouts. The view checks of the standard tile (378 ports),
ECO 1's top (415) and the fast tile (378) passed, and every pin check
passed. The fast top's failed on one port, so the hand-off folders were
not collected:

.. code-block:: text

   hold: 245 output ports, session less sign-off from -2.91 to +0.11 ps
   FAIL  s_axis_tready: hold 90.43 ps in the layout session, 93.34 ps at sign-off
   FAIL  timing: 1 problems

The check times the routed top in a session of its own on sign-off's
extraction, with sign-off's reference registers (``fab_clk`` at
``u_cfg.u_fabric.out_last``, the same in both), and demands that the
session's port slacks lie within 2 ps of sign-off's. Setup at the same port
agrees within 0.3 ps, and hold at SS differs by 6.8 ps (198.71 against
205.51 ps). The difference is thus in the hold side of one output on
``fab_clk`` alone, larger at SS than at FF. That is the pattern of the
pessimism on the clock path that the launch register shares with the
reference register: sign-off, with the reference register named in the
constraints, can remove it, while the check's layout session reads
numeric constraints built from that register's absolute arrival, which
cannot. This cause comes from reasoning and was not traced by a run. The
2 ps agreement was not widened. Run record fast_04 traced the difference
to the layout tool's term for gate inputs that switch together, not to the
clock path, and the hand-off passed once the check compared with sign-off
in the sign-off command's own timer.
