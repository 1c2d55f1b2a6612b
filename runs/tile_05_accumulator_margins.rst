.. ==========================================================================
.. tile_05_accumulator_margins.rst   Repair margins at the accumulators
.. ==========================================================================

=================================
Repair margins at the accumulators
=================================

Release 1.0 closed the tile with 55 ps of setup margin and 30 ps of hold
margin at every register, for a flat-context loss that run record tile_04
found only at the engines' adders. That took the routed tile from 25,449
cells (run record top_08) to 29,556, and the largest setup loss on the
release layout (64.0 ps) was still over the margin.

Cause
=====

The worst adder path of the release tile, timed alone at SS, starts at
``c_subtract_0``, passes the XNOR that complements ``c_0`` and the carry
prefix cells, and ends in the full-adder chain at ``addend_1[31]``:

.. code-block:: text

   Startpoint: g_engine[2].u_engine.c_subtract_0$_DFF_P_
   Endpoint: g_engine[2].u_engine.addend_1[31]$_DFF_P_
    73.65  279.79 ^ g_engine[2].u_engine.c_subtract_0$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
    70.23  350.02 v _31454_/Y (XNOR2x2_ASAP7_75t_L)
    ...
    33.67  615.36 ^ _31535_/CON (FAx1_ASAP7_75t_L)

``c_subtract_0`` reaches every full adder of that chain twice, through the
complemented operand and through the carry, and these are the arcs that
take the timer's term for inputs switching together when timed flat (run
record tile_04). The loss was sorted by register on the release layouts
with the flow's extraction (``make flat-margin TARGET_DATA=flow``).

=======  =====================  ==========  ==============  ======================
Check    Endpoints              Endpoints   Largest loss    Start of the worst
=======  =====================  ==========  ==============  ======================
SS       ``addend_1``           158         64.0 ps         ``c_subtract_0``
setup
SS       every other register   2,944       under 3 ps
setup
FF hold  ``addend_1``           792         35.9 ps         ``v_0``
FF hold  ``sum``                1,248       20.2 ps         ``product_high``
FF hold  every other register   77,208      3.1 ps
=======  =====================  ==========  ==============  ======================

Three fixes were open: a margin on these endpoints alone, an accumulator
whose carry chain the term does not reach, or a tile session that sees its
arrival windows in the top. The first was taken. The loss is confined to
two register groups and measured on every layout, while the second would
change the engines' pipeline and would still leave the hold losses from
``v_0`` and ``product_high``, and the third rests on a difference between
the two timer sessions whose cause run record tile_04 did not find.

Fix
===

The flow reads its own copy of the tile's constraints, which sets a clock
uncertainty on the clock pins of the ``addend_1`` and ``sum`` registers, so
that the repair keeps 75 ps of setup and 45 ps of hold there. Every other
register keeps 10 ps and 15 ps. The specification, section 7.5, derives the
four values. Sign-off reads the tile's constraints unchanged.
``make flat-margin`` now sorts the losses into the two classes, and fails
when a class loses more than its margin at SS setup or FF hold, or when an
endpoint fails timed flat. On the release layout with its 55/30 ps margins
it fails:

.. code-block:: text

   FAIL  SS setup accumulator: 582 endpoints, largest loss 64.0 ps at u_tile1/g_engine[2].u_engine.addend_1[29]$_DFF_P_/D, flat slack at least 9.8 ps; over the margin of 55 ps
   FAIL  FF hold accumulator: 4080 endpoints, largest loss 35.9 ps at u_tile3/g_engine[0].u_engine.addend_1[24]$_DFF_P_/D, flat slack at least 26.4 ps; over the margin of 30 ps

The new tile, timed flat in the release top (flow extraction), passes:

.. code-block:: text

   SS setup accumulator: 408 endpoints, largest loss 37.8 ps at u_tile1/g_engine[2].u_engine.addend_1[30]$_DFF_P_/D, flat slack at least 84.3 ps; within the margin of 75 ps
   SS setup others: 2656 endpoints, largest loss 0.5 ps at u_tile1/g_engine[2].u_engine.b_0[14]$_DFF_P_/D, flat slack at least 31.5 ps; within the margin of 10 ps
   FF hold accumulator: 4080 endpoints, largest loss 34.7 ps at u_tile3/g_engine[0].u_engine.addend_1[24]$_DFF_P_/D, flat slack at least 26.6 ps; within the margin of 45 ps
   FF hold others: 75528 endpoints, largest loss 3.1 ps at u_tile2/g_engine[0].u_engine.b_0[8]$_DFF_P_/D, flat slack at least 13.6 ps; within the margin of 15 ps

Figures
=======

The first layout with the new margins was signed off alone, from commit
e4a3161 with the views of commit b4bebe6. The release 1.1 build is in run
record top_15.

==============================  ===================  ===================
Figure                          Release 1.0          First layout
==============================  ===================  ===================
Routed cells                    29,556               24,958
Cell area                       4,433.3 um2          4,081.7 um2
Utilization                     69.4%                63.9%
Power, workload at TT           11.29 mW             10.75 mW
Setup at SS (sign-off)          +63.9 ps             +38.3 ps
Hold at FF (sign-off)           +22.2 ps             +11.2 ps
Largest flat loss, SS setup     64.0 ps              37.8 ps
Largest flat loss, FF hold      35.9 ps              34.7 ps
==============================  ===================  ===================

The flat losses of both columns are on the flow's extraction with the
release top. The hold loss at SS reached 61.2 ps at ``addend_1[24]``, where
the tile alone keeps 116.0 ps, so hold at SS is judged by its flat slack
(+31.4 ps for the whole design).
