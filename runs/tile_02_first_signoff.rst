.. ==========================================================================
.. tile_02_first_signoff.rst   First whole sign-off run of the tile
.. ==========================================================================

====================================
First whole sign-off run of the tile
====================================

The first whole run of ``signoff run signoff/ical_tile.toml`` on the routed
tile passed every physical and timing check and failed on its configuration
and on items that the bench feeds.

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  structure    4 of 6 items passed
           fail constant_output: snap_wdata[0], [1], [2], [31], [3]
           fail unread_input: test_mode
   ERROR bench        the bench does not build: ... 'fakeram_256x64'
   figures: setup_slack_ns=0.02434 hold_slack_ns=0.01142 synth_cells=21236

The tile's bench is the top's bench, so the tile's configuration needs the
SRAM as a macro too. The constant outputs are the four low bits of x16 and
bit 15 of x2, which are 0 by format, and the tile has no test-mode logic.
Both were listed with their reasons. A later gate-level run failed every
bench run on a feeder assertion that fired from the random start state
before the first reset reached the feeder, so every assertion now waits
eight cycles after its reset.
