.. ==========================================================================
.. fast_02_layouts.rst   First layouts of the 9.0 GS/s grade
.. ==========================================================================

=====================================
First layouts of the 9.0 GS/s grade
=====================================

The grade was first laid out with release 1.2's flow unchanged but for the
period, on the development build (8 layout threads). The tile's own
synthesis at 888 ps needed 3,738.8 um2 with scan twins, over the 3,729.6
um2 of the kept core at 58%, so the tile started from the standard grade's
netlist and floorplan (``build/ical_tile_fast/own/area.txt``). The top was
synthesized at 888 ps from ECO 1's patched sources and laid out by the
whole flow. The faults that came out of these layouts were each fixed at
their cause.

Tile, first layout
==================

Placement repair at 888 ps met every margin (worst +19.9 ps with the
margins, 11.5% SLVT), and the routed tile passed the sign-off command's
whole run: SIGNOFF PASS, 27 checks, setup +24.2 ps at SS, hold +9.8 ps at
FF, 24,842 cells, 11.17 mW at TT. The fast top built on its views reached
+22.0 ps of setup and +18.1 ps of hold on the flow's extraction.

Timed flat, the design met setup (+18.4 ps at SS) and hold (+12.2 ps at
FF), but the check of the flat margins failed on registers outside the
accumulators:

.. code-block:: text

   FF hold accumulator: 4080 endpoints, largest loss 24.7 ps ... within the margin of 45 ps
   FAIL  FF hold others: 75736 endpoints, largest loss 18.5 ps at
         u_tile5/u_gradient.arrivals[1]$_DFFE_PP_/D, flat slack at least 12.2 ps; over the margin of 15 ps

Every endpoint that lost more than 8 ps lies in the gradient unit, at its
total, arrival count and the flags beside them (17 endpoints). The worst
path runs from ``g_engine[1].u_engine.last_2`` through a full adder's
carry-in to ``arrivals[1]``. The full adder's arc from CI to SN takes
15.4 ps when the tile is timed alone and -1.9 ps when it is timed flat,
the same term for inputs that switch together that the engines'
accumulators see (run record tile_04). The gradient's total and arrival
count are accumulator recursions of the same kind. Release 1.2's layout
lost at most 3.1 ps there, so the term depends on the placement.

Fix: in the fast grade the gradient's total, arrival count and flags keep
the accumulators' hold margin of 45 ps through the tile's repair
constraints, and the flat-margin check judges them as a class of their own
(``--class gradient``), so the other registers stay held to 15 ps. The check
was seen to fail on this class with a margin of 15 ps given. The standard
grade keeps no such margin.

Tile, second layout
===================

With the gradient margin the tile routed with the flow's worst setup at
-1.4 ps on ``cfg_addr[1]`` to ``cfg_rdata[4]``, the read path, which the
flow's session counts from a register behind a clock gate. The sign-off
command counts the port budgets from the register nearest the mean arrival
and gives that path +29.0 ps. The whole sign-off run of this tile is in run
record fast_03. Timed flat with the first top, every class met its margin:

.. code-block:: text

   SS setup accumulator: 600 endpoints, largest loss 23.4 ps ... within the margin of 75 ps
   FF hold gradient: 912 endpoints, largest loss 6.0 ps ... within the margin of 45 ps
   FF hold accumulator: 4080 endpoints, largest loss 17.5 ps ... within the margin of 45 ps
   FF hold others: 75008 endpoints, largest loss 3.1 ps ... within the margin of 15 ps

Top, second layout
==================

On the second tile's views the top's repair stage ended with setup at
-23.1 ps at SS, from +15.6 ps before it. The failing path ran from
``u_tile4/scan_out[0]`` to the port ``scan_out[16]`` on the west edge,
with the tenth of the period that mode func leaves outside. Its port
buffer had been placed 217 um from the port, near the tile, and drove the
rest of the net with a slew of 375 ps. The stage's electrical repair fixed
the slew with a chain of six small buffers, which took 590 ps where the
unbuffered wire took 203 ps, and the setup repair that followed timed the
new nets on their global routes and found no violation. Routed, the path
missed by 23.1 ps.

.. code-block:: text

     1   11.2   97.7  363.4  545.1 ^ u_tile4/scan_out[0] (ical_tile)
     1   13.9  114.9   92.4  741.8 ^ load_slew17241/Y (BUFx2_ASAP7_75t_R)
     1   11.8   99.1  103.0  844.8 ^ load_slew17171/Y (BUFx2_ASAP7_75t_R)
     ...
                            -23.1   slack (VIOLATED)

Fix: the repair stage now extracts the routed layout and, where setup is
under its margin, repairs on the extracted wires and routes the changed
nets again. The second round took the top from -20.7 to +15.6 ps. A layout
that meets the margin after the first routing, as every standard grade's
has, is not touched.

==================================  ==========  ==========  ==========
Stage, worst slack in ps            Setup, SS   Hold, FF    Flat margins
==================================  ==========  ==========  ==========
Tile 1, sign-off                    +24.2       +9.8        failed, 18.5 ps
Top 1, repair stage                 +22.0       +18.1       -
Tile 2, flow                        -1.4        +7.6        met
Top 2, repair stage, first round    -23.1       +17.4       -
Top 2, repair stage, second round   +15.6       +18.2       met
==================================  ==========  ==========  ==========

The tile 1 and top 1 figures are those of the first layouts, and the flat
margins of tile 2 were timed with top 1.

Tile, third to seventh layouts
==============================

The whole sign-off run of tile 2 failed one item (run record fast_03):

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: cmt_host

Timing-driven global placement takes out buffers that it finds between
cells. Synthesis had put a buffer behind ``cmt_host``, so the flow's port
buffering passed over that port, and placement then took the buffer out.
Holding the port buffers only from the stage before detailed placement
(tile 3) came too late. Tile 4 buffered every port ahead of global
placement and held the buffers, but took the barred cell HB1xp67, since the
barred list is read after that point, and its slow buffers left the read
path at -23.8 ps on the flow's extraction. Tile 5 took BUFx4 SLVT with the
barred list read, but the buffering passed over ``cmt_host`` and
``scan_en``, which already drove synthesis buffers that placement then took
out. Tile 6 removed the synthesis buffers first and held the ports' nets
too, and lost its clock tree, since the held nets took in ``clk``. Tile 7
holds only the nets between a port and its new buffer.

==================================  ==============  ===================
Tile                                Setup, SS, ps   Ports buffered
==================================  ==============  ===================
3, held before detailed placement   -               369 of 371
4, held ahead of placement          -23.8           HB1xp67 at cmt_host
5, BUFx4 SLVT                       +7.8            369 of 371
6, nets held, clk among them        -624.8          371
7, nets held up to the buffers      +2.4            371
==================================  ==============  ===================

The setup figures are the flow's final reports, on its own extraction and
with the repair margins in the constraints.

On sign-off's data (``--only slack,electrical``) tile 7 met setup by
+24.6 ps at SS, with the read path at +34.2 ps, hold by +11.3 ps at FF,
and every electrical item. Its whole sign-off run then failed ``grid``:

.. code-block:: text

   FAIL  grid         6 of 7 items passed
         fail pins: 47548 supply pins are on no net of their kind (global_connect ties
         cells that were added late): FILLER_0_1014/VDD, FILLER_0_1014/VSS, ...

Tile 7 held every net that reached a port buffer, VDD and VSS among them,
so the global connection after filler placement could not join the fillers.
Tile 8 holds the signal ports' nets alone. Its layout is tile 7's, and it
passed ``grid``, ``electrical`` and ``slack`` (setup +24.6 ps at SS, hold
+11.3 ps at FF).

Top, third and fourth layouts
=============================

The first whole sign-off run of the fast top (on tile 2) failed ``frozen``:

.. code-block:: text

   FAIL  frozen       3 of 4 items passed
         fail pins: 335 changes: adc_data[0] (was M5 42.912 0.0 42.936 0.084,
         is M5 41.184 0.0 41.208 0.084), ...

The pin constraints of section 9.4 hold each bus in its span and order, and
the pin placer chooses the positions from the cells. The grade's top now
places every pin as release 1.2's routed top has it (a list written from
that layout by ``scripts/pin_placement.py``), and a trial placement gave
the 415 pins exactly.

With those pins (top 3) the repair stage failed on four slew violations
that it does not repair, away from the ports. One was a fractional-drive
inverter (INVxp33) on 50 um of wire. The placed top held 1,275 such cells,
which the barred list excludes: the top's floorplan stage repairs setup on
wire-load estimates, resized 7,597 cells at 888 ps, and had no barred list
(the standard grade's floorplan finds nothing to repair). With the list
(top 4), the top holds no barred cell, and the repair stage ended at
+23.4 ps of setup at SS and +18.6 ps of hold at FF, with no slew violation
and release 1.2's pins.

Timed flat on the flow's data, tile 7 with top 4 met setup by +17.2 ps at
SS and hold by +11.9 ps at FF. The step enable kept +173.6 / +495.8 ps, the
coefficient broadcast +150.2 / +461.8 ps and the commit strobe +137.3 /
+496.0 ps of setup at SS and FF. Every class met its margin: the
accumulators lost 33.2 ps of setup and 21.1 ps of hold, the gradient 15.7 ps
of hold at FF, and the other registers 0.0 and 3.1 ps. Timed flat on the flow's data,
tile 2 with top 2 met setup by +15.6 ps at SS and hold by +12.2 ps at FF,
with the step enable at +186.7 ps, the coefficient broadcast at +96.0 ps
and the commit strobe at +164.5 ps at SS.
