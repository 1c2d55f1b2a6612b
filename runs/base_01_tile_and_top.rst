.. ==========================================================================
.. base_01_tile_and_top.rst   First layouts of the 9.0 GS/s mask base
.. ==========================================================================

=================================
base_01: first layouts of the base
=================================

The grade's tile and top were laid out with the spare clusters and the
revision cells of the Lindi-ICAL specification, section 12, from the
commits that add them (0406210 and before), in a development build
(``make GRADE=fast final-tile views-tile``, ``make GRADE=fast designs
place-top``, ``make GRADE=fast eco-top``; eight threads each).

Tile
====

Placement put 27 clusters (513 cells, 61.4 um2, 1.60% of 3,842.6 um2 of
cells at global placement). The routed tile was signed off in full by the
sign-off command (``signoff run signoff/ical_tile_fast.toml -j 6``)::

   PASS  slack        30 of 30 items passed
   PASS  equiv        5 of 5 items passed
   PASS  structure    7 of 7 items passed
   PASS  power        3 of 3 items passed
   SIGNOFF PASS ical_tile_fast: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

========================  ===========
Figure (sign-off)         Tile
========================  ===========
Setup, SS func            +22.6 ps
Hold, FF func             +12.3 ps
Power, workload at TT     11.42 mW
Static IR drop            0.355%
Cell area                 4,172.9 um2
========================  ===========

The tile's floorplan check first failed on its scan chains, with the 54
spare flops counted as flops in no chain. It now counts a spare flop whose
D and scan input are tied and whose outputs are open apart from the chains
(``4 chains of 1416, 1417, 1417, 1417 flops, 0 flops in no chain, 54 idle
spare flops``). That change of the check has not yet been seen to fail on a
bad input.

Top
===

Placement put 32 clusters (608 cells, 72.8 um2, 1.49% of 4,876.0 um2) and
the eight revision ties beside the read gates, with setup +26.1 ps and hold
+4.5 ps at placement. The route and the repair stage completed, but the
repair stage's gate failed on slew::

   after_slow_setup_ps 32.8
   after_fast_hold_ps 14.7
   after_slew_violations 60

Release 1.3's top ended this stage with no slew violation. The cause has not
been read yet: the tie nets of the 32 clusters (each tie drives about 34
inputs) are the first suspect. The top is not closed, and no ECO 2 dry run
was made.
