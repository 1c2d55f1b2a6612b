.. ==========================================================================
.. top_03_global_route.rst   Overflow of the top's spine at global route
.. ==========================================================================

===========================================
Overflow of the top's spine at global route
===========================================

Over the tiles the top has M7 alone, so every horizontal wire of the top
runs in the spine, the strips or the channels. In each column the two SRAMs
block M2 to M4 over 42 um of the spine's height, and about 1,400 wires cross
each column there. The first global route of the 56.7 um spine, which the
outline had sized for cell area alone, overflowed on the horizontal layers:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2   642014   161084   25.09%   4 /  0 /  4619
   M4   620787   224644   36.19%   3 /  0 /  3820
   M6   461620   218005   47.23%   3 /  0 / 13844
   Total                           10 /  9 / 22540

The spine now keeps a band of 32.4 um beside each SRAM and its halos for
these wires. On the way there the runs below decided the other settings.

- The flow's repair on global routes buffered 17,576 nets that run over a
  tile or an SRAM, for sharper edges that no limit asks for, and the spine
  overflowed again (GRT-0232). That repair is off; setup and hold are
  repaired on the global routes by the top's own hook, without it.
- The regions of the configuration unit and the sequencer, a tenth of the
  width over the whole spine, were kept free of other cells by
  legalization and left the combiner and the feeders crowded. Each region
  is now only as wide as its cells need at 50% density, over the spine's
  full height, so that its wires leave above and below the SRAMs.
- The overflow that remained lay at the SRAMs' edges, on gcell edges with
  free tracks. The feeder gap went from 10.8 to 16.2 um, and the global
  router keeps 20% of each layer's tracks for the detailed router instead
  of 25%.

=========================================  =========  ================  ===========  ============
Run                                        Spine      Edges over the    Setup at     Hold at
                                                      reserve           GR (ps)      GR (ps)
=========================================  =========  ================  ===========  ============
Spine sized by area                        56.70 um   22,540            not run      not run
Band of 28.08 um                           74.52 um   550               not run      not run
Same, placement density 0.40, flow repair  74.52 um   GRT-0232          not run      not run
Own repair, narrow regions                 74.52 um   32                +23.2        +20.0
Band of 32.40 um                           78.84 um   53                not run      not run
Reserve 20%                                78.84 um   6                 +18.8        +20.0
Feeder gap 16.2 um, configuration 9%       78.84 um   11, 0 over all    +21.8        +20.0
Full-height regions, tiles on M5 grid      78.84 um   38, 0 over all    +46.1        +20.0
=========================================  =========  ================  ===========  ============

"Over all" counts gcell edges whose usage exceeds all of their tracks, the
reserve included; the detailed router then found no violation in any run
that reached it. The die grew from 361.692 x 233.280 um to 362.286 x
255.420 um.
