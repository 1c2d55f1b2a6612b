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

