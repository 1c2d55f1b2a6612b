.. ==========================================================================
.. top_04_detailed_route.rst   Pin access and supply vias at detailed route
.. ==========================================================================

=============================================
Pin access and supply vias at detailed route
=============================================

The first two detailed routes stopped before routing, because the router
found no access point on the macros' pins:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_feeder0.u_sram.u_macro/wd_in[48].
      1112 pins have none ... 1112 pins of blocks lie on no track of their layer
   [ERROR DRT-0073] No access point for u_tile0/cor_y[0] (ical_tile). 2969 pins have none

The SRAM pins are M4 stubs on the macro's edge, 0.048 um apart, and the
macro script placed the SRAMs on whole rows (0.27 um), which put the pins
between the M4 tracks. The SRAMs now stand on a whole number of rows that
also puts their first pin on an M4 track. The tile's pins lie on its own M5
tracks, 0.048 um apart, and the first column stood at 1.08 um, 22.5 tracks
from the die's edge. The columns now stand on a grid of 0.432 um, a whole
number of sites and of M5 tracks, and the core's west and east margins are
1.296 um.

The next route left no violation on the signal nets, but the router's final
check found 1,173 violations on the supply vias:

.. code-block:: text

   Violations left: 654 Cut Spacing on V8, 516 Cut Short on V8, 3 Min Step on M8.
     13 at ( 40.38 189.40 ) - ( 41.74 189.43 ): pins or wires hemmed in by
        obstructions or supply wires

Wherever a tile's M6 supply pin lay under an M8 strap of the same net, the
via stacks from M9 put their own V8 cuts and M8 bar into the strap, on top
of the grid's own V8 array. A stack there now ends on that strap, and a
crossing near the edge of any M8 strap gets no stack.

=====================================  ==================  ===============
Run                                    Router violations   Stacks
=====================================  ==================  ===============
SRAMs on rows, tiles at 1.08 um        not routed          not counted
Stacks into M8 straps of their net     1,173 (V8, M8)      not counted
Stacks end on the M8 strap             0                   11,948
=====================================  ==================  ===============

Signal routing converged in five rounds in each run, in under a minute.
