.. ==========================================================================
.. top_02_clock_tree.rst   SRAM clocks on the top's register tree
.. ==========================================================================

======================================
SRAM clocks on the top's register tree
======================================

The SRAM clock pins leave the net before the tree is built and join the
register tree after it. The first tree run joined four of the eight SRAMs to
leaf nets behind clock gates of the tracker, because the hook only checked
that the leaf's own driver was a buffer:

.. code-block:: text

   [INFO FLW-0971] u_feeder0.u_sram.u_macro/clk on clknet_leaf_0__07983_
   _07983_ drives u_tracker.u_estimate.estimate[*] (a gated clock)

Such a memory would be clocked only in the cycles of the tracker's enable.
The hook now walks each leaf back to the ``clk`` port and takes only leaves
reached through buffers alone.

The first partial sign-off of the routed top then failed the clock checks,
because each SRAM clock pin loaded the leaf net of its feeder's registers:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.054968 ns (at most 0.04705),
        u_feeder7.address_q[0]$_DFFE_PP_/CLK at 0.3969, mean 0.3419
   fail slew/func/TT: 77.613 ps (at most 60), u_feeder2.address_q[1]$_DFFE_PP_/CLK

Each SRAM clock pin now gets its own copy of that leaf's buffer, driven from
the leaf buffer's input, so that the memory is clocked with its feeder and
the leaf keeps its load.

=====================================  ==============  ==============  =============
Tree                                   Largest slew    Port skew       Hold buffers
=====================================  ==============  ==============  =============
SRAMs on the leaf nets                 77.6 ps (TT)    55.0 ps (SS)    3,169
SRAMs on copies of the leaf buffers    28.4 ps (TT)    13.2 ps (SS)    not counted
=====================================  ==============  ==============  =============

The tree builder balances the tiles' clock pins against the top's registers
with the tiles' insertion delay from their timing views: the tile pins are
clocked at about 180 to 230 ps and the top's registers at about 390 ps at
SS, which is the tile's own insertion delay of 143 to 190 ps later.
