.. ==========================================================================
.. integration.rst   Notes for chip integration of the block
.. ==========================================================================

============================
Lindi-ICAL integration notes
============================

1. Block
========

Lindi-ICAL is the interleave-spur calibration engine of one channel of the
converter. It is delivered as one hard macro, ``ical_top``, which contains
eight placed copies of the hardened phase tile ``ical_tile`` and eight
``fakeram_256x64`` SRAMs of the ASAP7 platform. The ports, the latency and
the registers are given in the Lindi-ICAL interface specification, and the
floorplan, grid and clocking in the Lindi-ICAL specification, sections 7
to 9. The figures that a layout run
measures are marked below as ``(figure from run NNN)`` until they are filled
in from the run that is handed over.

2. Hand-off views
=================

Every view below is built by a make target. The top is laid out from the
tile's abstract and timing views, so ``make views-tile`` runs before
``make final-top``. The views and the
targets that build them are listed below, with the folders
``build/ical_tile/results/asap7/ical_tile/base`` (tile results) and
``build/ical_top/results/asap7/ical_top/base`` (top results).

=====================  ===============  ==================================================
View                   Target           File
=====================  ===============  ==================================================
GDS, top               ``final-top``    Top results, ``6_final.gds``, merged with the
                                        tile's layout
GDS, tile              ``final-tile``   Tile results, ``6_final.gds``
LEF, tile              ``views-tile``   ``build/ical_tile/views/ical_tile.lef``
Liberty, tile          ``views-tile``   ``build/ical_tile/views/ical_tile_ss.lib``,
                                        ``_tt.lib`` and ``_ff.lib``
Netlists               ``final-tile``,  ``6_final.v`` of each level's results
                       ``final-top``
SPEF                   ``final-tile``,  ``6_final.spef`` of each level's results
                       ``final-top``
SDC                    ``final-tile``,  ``6_final.sdc`` of each level's results (mode
                       ``final-top``    func), and ``constraints/ical_top_shift.sdc``
                                        (mode shift)
=====================  ===============  ==================================================

The Liberty views of the tile are written one corner to a session, at SS
(0.63 V, 100 C), TT and FF, from the routed tile with its extracted
parasitics. The abstract is written with the SS session and blocks every
layer that the tile uses over its whole outline, so the top crosses a tile on
M7 alone.

The files in ``constraints/`` read a helper of the sign-off installation that
places each port delay at the mean clock arrival of its registers. The flow
writes the constraints of mode func as ``6_final.sdc`` in plain commands,
with each port delay referred to the register nearest that mean, and that
file is the one to read outside this repository. Mode shift exists only as
``constraints/ical_top_shift.sdc``, which needs the helper.

The reference model in ``model/`` is handed over with the views. It is
described in the Lindi-ICAL reference model.

3. Outline and pins
===================

The macro is a rectangle of two rows of four tiles with a spine between
them, sized from the tile's abstract and the top's netlist as derived in the
specification, section 9.1. Its size at hand-off is
``(figure from run NNN)`` um. Signal pins lie on three edges, and the east
edge has none. The sides are summarized below, and the places along each
edge are given in the specification, section 9.4.

=====  ==========  ==========================================================
Edge   Layer       Ports
=====  ==========  ==========================================================
North  M5          ``cor_data``, ``cor_valid``
South  M5          ``adc_data``, ``adc_valid``, ``trim_code``, ``trim_stb``,
                   ``clk``, ``rst_n``
West   M4          ``fab_clk``, ``fab_rst_n``, ``s_axis_*``, ``m_axis_*``,
                   ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=====  ==========  ==========================================================

The lanes 2c and 2c + 1 of the sample, trim and corrected buses lie over
column c on both edges, so a lane's wires run straight north through the
macro.

The tile is a square macro with every signal pin on its north edge on M5 and
its supply pins on the M6 straps (specification, section 8). The tiles of the
north row are mirrored about the x axis. The tile's abstract and timing views
are handed over with the top's views, for flat timing across the hierarchy.

4. Clocks and resets
====================

The block has two clocks, listed below.

===========  =====================  ==========================================
Clock        Source                 Pin
===========  =====================  ==========================================
``clk``      Sample-clock divider,  Middle of the south edge, in the channel
             941 ps                 between columns 1 and 2
``fab_clk``  Fabric, 4.0 ns,        West edge, beside the spine
             asynchronous to
             ``clk``
===========  =====================  ==========================================

The port budgets count from the mean arrival of the clock at the block's port
registers, so the chip's tree must deliver ``clk`` to the converter's
registers and to the block's pin with the block's insertion delay taken into
account. The insertion delay from the ``clk`` pin to the registers is
``(figure from run NNN)`` ps at SS and ``(figure from run NNN)`` ps at FF.

``rst_n`` and ``fab_rst_n`` are asynchronous, active low, and synchronized
inside. ``rst_n`` must stay low for at least five ``clk`` cycles and
``fab_rst_n`` for at least three ``fab_clk`` cycles, with the clock running
(interface specification, section 5.1). Either reset may be applied alone,
and the interface specification, section 5, gives what each does at the
ports.

5. Metal, power and IR drop
===========================

The top routes signals on M2 to M7. M8 (horizontal) and M9 (vertical) carry
only the power grid, and the M9 straps are the supply pins
(specification, section 9.6).

Every third M7 track is left free over the whole outline for the sample bus
of the neighbouring channel. The first reserved track and the pitch are given
in the specification, section 9.5. The block puts no wire, strap or via
landing on those tracks, and the chip routes that bus there.

The grid is fed at the chip's bump sites, in the pattern given in the
specification, section 9.6. The drop analysis of the block assumes that
pattern, so a chip with another bump pattern needs a new analysis. The static IR drop
limit of 3% per rail is shared between the levels, as listed below, and every
SRAM is taken at 3 mW.

==========================  ========  ==================================
Level                       Limit     Measured
==========================  ========  ==================================
Top grid to the tile pins   2.5%      ``(figure from run NNN)``
Inside a tile               0.5%      ``(figure from run NNN)``
Both levels combined        3%        ``(figure from run NNN)``
==========================  ========  ==================================

6. Scan
=======

The top has 32 chains, and each tile has four. Chain i runs from
``scan_in[i]`` through a segment of the top's own flip-flops into chain
i mod 4 of the tile of lane i div 4, and leaves on ``scan_out[i]``. The
fabric flip-flops head chains 0 to 7. A lockup latch ends every segment of
the top, 40 in all (specification, section 9.9).

In scan shift, ``scan_en`` and ``test_mode`` are 1, and ``clk`` and
``fab_clk`` are driven as one 10 ns waveform. ``scan_en`` and ``test_mode``
switch only while both clocks run at 10 ns. Every link of a chain inverts,
because the scan flip-flops have only an inverted output.
``make check-scan-top`` traces the chains in the placed netlists, writes the
length and inversion of each to ``build/checks/scan_top/chains.hex``, and
shifts through every chain in simulation. The longest chain is
``(figure from run NNN)`` flip-flops.

7. Latency
==========

The latency from ``adc_data`` to ``cor_data`` is 12 ``clk`` cycles in every
lane, and it depends on no data, state or configuration (interface
specification, section 2.1). The converter's budget allows 13. A commit
takes effect on the same sample in all eight lanes, and ``trim_stb`` marks
it (interface specification, section 2.2).

8. Known limits
===============

The limits below are known at hand-off.

- The SRAM has a typical timing view alone. It is derated by 10% at every
  corner instead of 5%, and every timing figure of a path through it is an
  estimate.
- The make targets build abstract and timing views for the tile only. The
  top is handed over as GDS, netlist, SPEF and SDC, and has no LEF or
  Liberty target.
- Constraints exist for modes func and shift alone. Scan capture has no
  constraints.
- The tile's RTL ties ``scan_out`` low, because the chains are stitched in
  layout. A simulation of the chip with the block's RTL cannot shift the
  chains, and the netlists are needed for that.
- The carrier tracker pulls in only within about 0.05 of a substream bin of
  the programmed carrier, and the host must keep ``WINDOW`` inside that range
  (specification, section 4.1).
- The sign-off result of the hand-off run is ``(figure from run NNN)``.
