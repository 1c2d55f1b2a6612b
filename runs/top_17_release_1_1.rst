.. ==========================================================================
.. top_17_release_1_1.rst   Release 1.1, clean build and figures
.. ==========================================================================

===================================
Release 1.1, clean build and figures
===================================

Release 1.1 recovers the area and power that the tile's closure gave away
in release 1.0 (run record tile_05), and takes in the hold repair of mode
shift (top_13), the padded timing views of both levels (top_12), the tile's
views on sign-off's extraction, the scan capture count (top_14), the
corrected clock skew figure (top_15) and the keyed layout stages (top_16).

Clean build
===========

``make signoff`` was run on a fresh checkout of commit 7a283df with an empty
build folder and the thread counts pinned (8 for the layout flow, 10 for the
sign-off command, 4 for the timer). It took 54 minutes and passed
throughout.

.. code-block:: text

   SIGNOFF PASS ical_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ical_top: 30 passed; not applicable: frozen, antenna, faults, record
   RESET CHECK PASS: 6143 samples of the outputs known after reset, clk cycles 6 to 4980, 2 commits
   SCAN SHIFT PASS: 4 chains, 256 bits through each
   SCAN SHIFT PASS: 32 chains, 256 bits through each
   flat_timing: PASS (0 failed)
   clock_flat: PASS (0 failed)
   slvt_share: PASS (limit 32% of cells)
   outline_check: PASS (0 failed)
   ir_combined: PASS (0 failed)
   m7_share: PASS (0 failed)
   capture_crossings: PASS (0 failed)

The goals of the tile's configuration (at most 26,000 routed cells, power
below 11.29 mW) and of the top's (power below 145.8 mW) passed in the same
runs. ``runs/signoff.csv`` holds the recorded figures of this build. On the
same checkout, ``make handoff`` then redid only the tile's padded views,
which came out byte for byte the same, and the top's views, and both
levels passed the view check (``PASS  timing: 378 ports`` at the tile and
``415 ports`` at the top).

Release build
=============

Release 1.1 is commit b3ad4fd, which adds to 7a283df the records, the
pictures and the view check's bound for ``cfg_we`` (run record top_12).
On a fresh checkout of it with an empty build folder and the same thread
counts, ``make signoff RELEASE=1`` rebuilt both levels from the sources and
passed throughout in 77 minutes, and ``make handoff`` then passed in 2.

.. code-block:: text

   SIGNOFF PASS ical_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ical_top: 31 passed; not applicable: frozen, antenna, faults
   RESET CHECK PASS, SCAN SHIFT PASS (4 and 32 chains), flat_timing, clock_flat,
   slvt_share, outline_check, ir_combined, m7_share, capture_crossings: PASS
   PASS  timing: 378 ports compared at SS TT FF      (tile's views)
   PASS  timing: 415 ports compared at SS TT FF      (top's views)

The 34 figures of ``runs/signoff.csv`` read from the sign-off command's
reports of this build equal those of the clean build of 7a283df to their
recorded digits, so the release build repeats its layouts.

Before and after
================

The table compares release 1.0 (run record top_11) with this build. The
sign-off figures are the command's; the flat figures come from
``make flat-timing`` and ``make flat-margin`` on sign-off's extraction.
The top's utilization counts the tiles and SRAMs, and that of release 1.0
is computed from its recorded cell area.

==============================  ===================  ===================
Figure                          Release 1.0          Release 1.1
==============================  ===================  ===================
Routed cells, tile              29,556               24,958
Cell area, tile                 4,433.3 um2          4,081.7 um2
Utilization, tile               69.4%                63.9%
Routed cells, top's own         36,729               36,698
Cell area, top's own            5,458.8 um2          5,456.9 um2
Utilization, top                72.0%                72.0%
Cells, whole block              273,177              236,362
Power at TT, tile               11.29 mW             10.75 mW
Power at TT, top                145.8 mW             141.3 mW
Setup at SS, tile               +63.9 ps             +38.3 ps
Hold at FF, tile                +22.2 ps             +11.2 ps
Setup at SS, top                +41.6 ps             +40.7 ps
Hold at FF, top                 +11.5 ps             +18.0 ps
Hold of mode shift at FF, top   +11.5 ps             +18.0 ps
Flat setup at SS, design        +15.7 ps             +38.1 ps
Flat hold at FF, design         +17.1 ps             +13.0 ps
Largest flat loss, SS setup     63.2 ps              37.5 ps
Largest flat loss, FF hold      35.4 ps              34.6 ps
SLVT share, whole block         11.22%               9.56%
==============================  ===================  ===================

Every target of the job is met: the routed tile has 24,958 cells against
26,000, the tile's power fell by 4.8% and the top's by 3.1%, both levels
pass sign-off, flat timing passes at SS and FF, and every flat loss lies
within the margin of its class. The power is an estimate, since the SRAM
has a typical view only.

Flow figures
============

The hold repair of mode shift took the top's worst shift hold at FF from
+17.6 ps to +20.0 ps after the tree (7 cells), and found +18.6 ps after
the ECO, over its margin of 10 ps, where the repair still padded 93
narrow endpoints with 26 buffers. Sign-off reads +18.0 ps, the same in
both modes, on a path into an SI pin.

The skew of related registers (run record top_15) is 33.2 ps for setup and
38.3 ps for hold at SS, and 24.2 and 23.9 ps at FF, against a spread of
all ``clk`` sinks of 54.0 and 30.6 ps.

The raw timing views were padded at 435 to 454 arcs of the tile and 274 to
322 arcs of the top, by at most 5 ps. The largest optimism of a raw view was
4.76 ps at the top (``s_axis_tdata[30]``, setup at SS) and 4.47 ps at the
tile (``scan_in[1]``, hold at TT).

Not checked
===========

The power figures rest on the typical SRAM view and on activity without
cell delays. The ECO's shift session is not followed by a timing of mode
func before the final report and sign-off, which passed.
