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
to 9. Release 1.2 is ECO 1 on release 1.1's routed top (section 1.1). The
figures of the tile and of release 1.1's top come from the clean build of
release 1.1 (run record top_17), and those of the ECO from run record
top_18.

1.1 What ECO 1 changed
----------------------

ECO 1 adds the ``SATURATION`` register at 0x0007 and the revision field of
``ID`` (interface specification, sections 4.1 and 4.5). Software tells the
releases apart by ``ID`` bits 7:4, 0 in release 1.1 and 1 from release 1.2.
Nothing changed at the pins: the ports, their shapes, their order, the
outline, the placement of every cell of release 1.1 and its clock tree are
kept, and the sign-off command's frozen check compares them with release
1.1's routed top. The tile, its views and the SRAMs are unchanged. The
top's 46 new registers sit in the scan chains (section 6), and the top's
timing views and netlist are those of the ECO layout.

1.2 Speed grades
----------------

The block is built in two speed grades, 8.5 GS/s (standard) and 9.0 GS/s
(fast). They share the function, the outline, the pins and the pin order,
so either drops into the same place on the chip, and they differ in the
compute clock and the power, as listed below. The layouts of the fast grade
are made at 888 ps (specification, section 11).

=============================  ====================  ====================
Item                           8.5 GS/s              9.0 GS/s
=============================  ====================  ====================
``clk``                        941 ps (1.0625 GHz)   888 ps (1.125 GHz)
Power goal of the top, TT      145.7 mW              156.0 mW
Power goal of the tile, TT     11.28 mW              11.95 mW
SRAM macro power, limits       3 mW                  3.2 mW
Hand-off folder                ``standard``          ``fast``
=============================  ====================  ====================

Every figure in cycles is the same in both grades, and the figures in time
scale with the clock (specification, section 11.7).

1.3 Revisions and ECO 2
-----------------------

Software tells the designs apart by ``ID`` bits 7:4, as listed below.

=================================  ==========  ===============================
Design                             Revision    ``trim_stb`` at a commit
=================================  ==========  ===============================
Release 1.1, 8.5 GS/s              0           one cycle
Release 1.2, 8.5 GS/s              1           one cycle
ECO 1 with the mends, 8.5 GS/s     1           one cycle, commits at least
                                               two cycles apart
9.0 GS/s base (release 1.3 and     1           one cycle
the mask base)
ECO 2, 9.0 GS/s                    2           two cycles, commits at least
                                               four cycles apart
=================================  ==========  ===============================

The converter's delay lines at 9.0 GS/s sample ``trim_stb`` at half the
clock, so a chip at that grade needs ECO 2. ECO 2 is a change in metal 1 to
metal 4 on the mask base's top, whose tile is the base tile. Both levels of
the base carry spare cells, and their list (name, kind, place, idle or
taken) comes with the hand-off for later changes (specification, section
12.3).

Release 1.2 and ECO 1 with the mends read the same revision, so software
cannot tell them apart by ``ID``. In releases 1.1 and 1.2 and in the 9.0
GS/s base, a host commit request that reaches a stopped sequencer in the
cycle after the loop's last commit, with ``CONTROL.enable`` cleared during
that update, is served at once. The host then sees one ``trim_stb`` two
cycles long, whose ``trim_code`` holds the previous code in its first cycle
and the staged code in its second, and the commit count in ``STATUS`` rises
by 2. The final code and coefficients are the staged ones. A converter that
samples the strobe once takes either code. The host avoids the case by not
requesting a host commit while an update that clears ``CONTROL.enable`` is
ending, or by reading ``STATUS`` until the sequencer has stopped first.

In releases 1.0 to 1.3 as declared, and in ECO 1 and ECO 2 as laid out
before the mend of the tile's coefficient step, a gradient G_j that lies in
[-16384.5, -16384) after its step shift gives the step d_j = +16383 in place
of -16384 (specification, section 2.6). The coefficient then moves a full
step the wrong way, or, where the other lanes' steps saturate at +16383,
its update is lost in every lane, and the loop is no longer bit for bit that
of the reference model. The tops with the mended tile give -16384. The mend
changes no register and no revision, so software cannot tell the tiles
apart by ``ID``.

2. Hand-off views
=================

``make handoff`` builds the views after a whole sign-off run of every level
(``make signoff``) and collects them in ``build/handoff``, one folder a
grade and level (``standard/ical_top``, ``standard/ical_tile``,
``fast/ical_top``, ``fast/ical_tile``), the standard top's from ECO 1, under
the names listed below, where ``LEVEL`` stands for ``ical_top`` or
``ical_tile``. It first checks the views of both levels
against their layouts (``make view-check``), and stops on a missing or empty
file, or on a timing view without its port margins.

===============================================  ===================================================================
File                                             Contents
===============================================  ===================================================================
``LEVEL.gds``                                    Layout. The top's is merged with the tiles' and the SRAMs' layouts.
``LEVEL.v``                                      Routed netlist
``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``    Sign-off extraction of each corner
``LEVEL_flow.spef``                              The layout flow's own extraction
``LEVEL.sdc``                                    Constraints of mode func, with the grade's period written in
``LEVEL_shift.sdc``                              Constraints of mode shift, the top's with the grade's period written in
``LEVEL_final.sdc``                              Constraints of mode func in plain commands, written by the timer
                                                 from the level's own constraints on the routed netlist
``LEVEL.lef``                                    Abstract
``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``       Timing view at SS (0.63 V, 100 C), TT and FF
===============================================  ===================================================================

The reference model of release 1.2 (``model``) and the run records
(``runs``) are collected beside them. The reference model is described in the Lindi-ICAL
reference model.

Every timing view is written one corner to a session, from the routed
layout, with the constraints of mode func less the driving cells, on
sign-off's extraction of its corner. Where such a raw view reads a port
better than the routed level, the arcs of that port and check are padded by
the difference, rounded up to 1 ps, and the padded arcs are listed in a
comment at the head of the view (run record top_12). An abstract blocks every layer that its level
uses over the whole outline, with one exception: the top's abstract leaves
open the M7 tracks kept for the neighbouring channel (section 5). The view check
compares each level's views with its layout: the pins and their edges, and
the setup and hold slack of every port timed from the level's own timing
view at SS, TT and FF. In the layout tool's timer these must lie within
5 ps of the routed level, and in the sign-off command's timer never more
than 5 ps above it, where that timer's session of the routed level must
match the sign-off run's port slacks within 2 ps (run records top_10,
top_12 and fast_04). The SRAM has a typical view alone, so every
timing figure that passes an SRAM, and the clock arrivals that the SRAMs'
clock pins load, are estimates.

The files ``LEVEL.sdc`` and ``LEVEL_shift.sdc`` read a helper of the
sign-off installation that places each port delay at the mean clock arrival
of the level's registers. ``LEVEL_final.sdc`` gives mode func in plain
commands, with each port delay referred to the register nearest that mean,
and is the file to read outside this repository. It holds the clock
uncertainty and the derates of the level's constraints and nothing more:
the hand-off fails on a final SDC that differs from them there. Release 1.1
handed over the tile's flow SDC, which also carried the flow's repair
margins of the accumulator registers as clock uncertainty on their clock
pins.

3. Outline and pins
===================

The macro is a rectangle of two rows of four tiles with a spine between
them, sized from the tile's abstract and the top's netlist as derived in the
specification, section 9.1. Its size at hand-off is
362.286 x 255.420 um. Signal pins lie on three edges, and the east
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
             941 ps at 8.5 GS/s,    between columns 1 and 2
             888 ps at 9.0 GS/s
``fab_clk``  Fabric, 4.0 ns,        West edge, beside the spine
             asynchronous to
             ``clk``
===========  =====================  ==========================================

The port budgets count from the mean arrival of the clock at the block's port
registers, so the chip's tree must deliver ``clk`` to the converter's
registers and to the block's pin with the block's insertion delay taken into
account. The insertion delay from the ``clk`` pin to the registers is
359.4 ps at SS and 216.3 ps at FF at the registers' mean, and lies between
334.5 and 388.5 ps at SS and between 199.8 and 230.4 ps at FF over every
register and SRAM of both levels, timed flat.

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
limit of 3% per rail is shared between the levels, as listed below. Every
SRAM is taken at its Liberty power on the workload plus the limits' macro
power, 3 mW at 8.5 GS/s and 3.2 mW at 9.0 GS/s, so about 6.0 mW and
6.4 mW. The figures below are those of release 1.2 at 8.5 GS/s.

==========================  ========  ==================================
Level                       Limit     Measured
==========================  ========  ==================================
Top grid to the tile pins   2.5%      1.19% VDD, 2.20% VSS
Inside a tile               0.5%      0.27% VDD, 0.29% VSS
Both levels combined        3%        1.46% VDD, 2.20% VSS
==========================  ========  ==================================

6. Scan
=======

The top has 32 chains, and each tile has four. Chain i runs from
``scan_in[i]`` through a segment of the top's own flip-flops into chain
i mod 4 of the tile of lane i div 4, and leaves on ``scan_out[i]``. The
fabric flip-flops head chains 0 to 7. A lockup latch ends every segment of
the top, 40 in all (specification, section 9.9).

In scan shift, ``scan_en`` and ``test_mode`` are 1, and ``clk`` and
``fab_clk`` are driven as one 10 ns waveform. The clock gates take their
test enable from ``scan_en``, so every scan flip-flop is clocked while it
shifts. ``test_mode`` is held at 1 for the whole test and at 0 outside it.
The present design reads it nowhere, and it selects the constraints of mode
shift. ``scan_en`` and ``test_mode``
switch only while both clocks run at 10 ns. Every link of a chain inverts,
because the scan flip-flops have only an inverted output.
``make check-scan-top`` traces the chains in the placed netlists, writes the
length and inversion of each to ``build/checks/scan_top/chains.hex``, and
shifts through every chain in simulation. In release 1.1 every chain holds
1,607 to 1,609 flip-flops. ECO 1 adds its 46 registers to the shortest
segments of the top, each ahead of the nearest scan input of a segment,
so that every segment holds 193 or 194 of the top's flip-flops; every
chain then holds 1,609 to 1,611, and the order within the segments that
took a register changes. ``make eco1-checks`` writes the ECO's chains to
``build/ical_top_eco1/checks/scan_top/chains.hex``, which is the chain
map to test release 1.2 with.

In a capture cycle ``scan_en`` is 0, ``test_mode`` stays 1 and the tester
pulses the clocks. Scan capture has no constraints of its own. The
constraints of mode shift leave ``scan_en`` free, so they time the capture
paths together with the shift paths. Within one clock every D pin that a
register of that clock reaches has a setup and a hold check at 10 ns, which
covers 51,294 D pins on ``clk`` and 161 on ``fab_clk``. A capture within one
clock is therefore timed, provided that the capture edge comes at least
10 ns after the last shift edge.

Between the clocks, mode shift times setup at 10 ns but cuts hold at the D
pins of the other clock's flip-flops, because the scan multiplexer deselects
them while the chains shift. Timed without the cut, the D pins on ``clk``
miss hold by up to 190.5 ps at SS when both clocks take the same edge
(specification, section 9.7). The tester must therefore keep to one of the
two procedures below.

- Each capture cycle pulses ``clk`` or ``fab_clk``, never both, and a
  capture edge of one clock comes at least 10 ns after the last edge of the
  other. A capture across the clocks then has the setup that mode shift
  times and no hold race.
- Where both clocks are pulsed in one capture cycle, every capture flip-flop
  across the clocks is masked. The pattern generator must treat its
  captured value as unknown, both at unload and in any later capture cycle
  of the same pattern.

The capture endpoints across the clocks are counted below, on the release
build's layouts, flat with the ECO layout of the top and the final tile, by
``make capture-crossings``. Each is a D pin whose fan-in, with ``scan_en``
at 0 and ``test_mode`` at 1, starts at a flip-flop, latch or SRAM of the
other clock. The count is made flat because a tile's timing view ends
every path at the tile's pins. It reads no parasitics, since it depends on
the netlists alone, and sign-off's netlists give the same figures.

===========  ===========  ===============  ===============  ===========  =====
From         To           FIFO pointer     Other            Other        Total
                          synchronizers    synchronizers    flip-flops
===========  ===========  ===============  ===============  ===========  =====
``fab_clk``  ``clk``      4                1                33           38
``clk``      ``fab_clk``  4                2                50           56
===========  ===========  ===============  ===============  ===========  =====

The synchronizers are the first stages of the FIFO pointer synchronizers
and of the reset handshake of the configuration unit. The other flip-flops
are fed from the storage of the two configuration FIFOs. They are the
command register (``u_cfg.u_exec.entry``, 33 bits) on ``clk``, and on
``fab_clk`` the response registers of the fabric side (``out_data``,
``out_last``, ``in_response``, ``response_count``, ``lost`` and
``outstanding`` of ``u_cfg.u_fabric``, 50 bits). None lies in a tile. These
94 D pins are those that lose their hold check in mode shift. The eight SI
pins behind the fabric lockup latches are reached across the clocks through
the scan path alone, and are not counted.

7. Latency
==========

The latency from ``adc_data`` to ``cor_data`` is 12 ``clk`` cycles in every
lane (11.3 ns at 8.5 GS/s, 10.7 ns at 9.0 GS/s), and it depends on no data, state or configuration (interface
specification, section 2.1). The converter's budget allows 13. A commit
takes effect on the same sample in all eight lanes, and ``trim_stb`` marks
it (interface specification, section 2.2).

8. Known limits
===============

The limits below are known at hand-off.

- The SRAM has a typical timing view alone. It is derated by 10% at every
  corner instead of 5%, and every timing figure of a path through it is an
  estimate.
- A timing view leaves out the timer's term for inputs that switch
  together, which read fabric inputs of the top up to 8.2 ps better than the
  routed top (run record top_11). The views are padded at every port that
  they read better, by 1 to 5 ps, so at a port's worst path they are never
  better than the layout, and up to 1 ps worse at most padded ports (run
  record top_12). The sign-off command's timer has no such term, and in
  it the views read up to 17.5 ps worse than the routed level (hold of
  ``s_axis_tvalid`` at SS on the fast top) and never more than 0.36 ps
  better (run record fast_04).
- The timing views of the top hold the reset pins' bounds only as plain
  setup arcs, because those bounds ignore clock latency. The bounds of
  ``rst_n`` and ``fab_rst_n`` come from the layout (run record top_10).
- The tile's timing views, with which the top is laid out and signed off,
  read sign-off's extraction. Before padding they lie within 4.5 ps of the
  tile at sign-off at every port but one, and ``cfg_we``, whose setup they
  read 9.6 ps worse at SS (7.2 at TT, 6.2 at FF), for a reason not found.
  The view check allows that port 12 ps of pessimism (run records top_12
  and top_17). Flat timing of the whole design on sign-off's extraction
  covers the difference (specification, section 7.5).
- Constraints exist for modes func and shift alone. Scan capture has no
  constraints of its own, and across the clocks it rests on the tester
  keeping to the procedure of section 6.
- The tile's RTL ties ``scan_out`` low, because the chains are stitched in
  layout. A simulation of the chip with the block's RTL cannot shift the
  chains, and the netlists are needed for that.
- The carrier tracker pulls in only within about 0.05 of a substream bin of
  the programmed carrier, and the host must keep ``WINDOW`` inside that range
  (specification, section 4.1).
- The release build of release 1.2 gives SIGNOFF PASS at the tile,
  release 1.1's top and ECO 1's top with the release bars (run record
  top_18).
