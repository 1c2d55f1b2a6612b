.. ==========================================================================
.. tile_01_placement_repair.rst   Tile placement without and with repair
.. ==========================================================================

======================================
Tile placement without and with repair
======================================

The first tile placements on the full RTL missed the clock badly. The stock
placement stage only repairs slew and load, so every long path of the
corrector and the engines was left as synthesis built it.

.. code-block:: text

   RTL snapshot, no placement repair   WNS -97.9 ps   TNS -8,826 ps
   same, setup repair before detailed placement   WNS +25.0 ps   TNS 0

The fix was a setup repair before detailed placement
(flow/common/place_repair.tcl). That run then showed 7,119 cells of the
barred list, because the stock floorplan repair and the new repair ran
without it, so a hook now applies the barred list in every stage and the
floorplan check fails on a barred cell.

==========================================  =========  ==========  =======
Run                                         WNS (ps)   TNS (ps)    SLVT
==========================================  =========  ==========  =======
No placement repair                         -97.9      -8,826      6.2%
Setup repair before detailed placement      +25.0      0           11.4%
Same, barred cells enforced                 +26.8      0           11.3%
Current RTL, placed                         +20.0      0           7.0%
==========================================  =========  ==========  =======

Hold margin was then raised from 10 to 20 ps, because the routed tile kept
only 2.4 ps at FF with 10 ps, less than the 4 to 6 ps that a block loses when
it is timed flat in its parent. That cost about 3,000 hold buffers and 3.5%
of area. The routed tile then had +17.0 ps of setup slack at SS and +12.4 ps
of hold slack at FF.
