.. ==========================================================================
.. tile_04_flat_margin.rst   Flat timing miss and the tile's margins
.. ==========================================================================

=======================================
Flat timing miss and the tile's margins
=======================================

Flat timing of the whole design on the sign-off netlists and parasitics of
run record top_08 (``make target-checks TARGET_DATA=signoff``) missed setup
at SS on one engine adder path of tile 5, while the same timer passed the
path on the tile alone.

.. code-block:: text

   Startpoint: u_tile5/g_engine[2].u_engine.c_0[4]$_DFF_P_
   Endpoint: u_tile5/g_engine[2].u_engine.addend_1[31]$_DFF_P_
   worst design setup -7.8 tns -8.7

Cause
=====

One stage of the path was compared in both sessions, the full adder
``_31535_`` (FAx1, CI falling to CON rising). Everything that feeds the
delay calculation agrees.

=================================  ==================  ==================
Item                               Tile alone          Flat, u_tile5
=================================  ==================  ==================
Input slew                         24.53 ps            24.53 ps
Load, pi model                     C1 0.654, R 0.061,  C1 0.654, R 0.061,
                                   C2 0.013 fF         C2 0.013 fF
Effective capacitance              0.667 fF            0.667 fF
Table delay                        26.05 ps            26.05 ps
Derates, cell and net              0.95 / 1.05         0.95 / 1.05
Unannotated drivers                12 (11 unused CON   11 in each tile,
                                   pins, test_mode)    the same pins
Clock reconvergence credit         21.1 ps             41.6 ps
Stage delay on the path            27.35 ps            38.95 ps
=================================  ==================  ==================

The difference is the timer's term for inputs of a gate that switch
together (multiple-input switching). In the flat session it is added to
the first four full adders of the carry chain, 11 to 13 ps each; in the
tile session it is not applied to them. With the term off, the flat
session gives the path +95.4 ps and the whole design +24.3 ps, the tile's
own worst path. With every derate set to 1.0 the term is still computed but
no longer lands on the path (+38.3 ps), so it depends on the inputs'
timing windows meeting. The tile session did not apply it to these arcs
with the tile linked through a hierarchy, with the top's constraints
reduced to the clock and derates, with the top's clock latency as a source
latency of 166 to 187 ps, with derates of 20%, or with the step enable held
by case analysis; why the two sessions differ was not found. The flat
session times the tile in its real context, with the same netlist,
parasitics and libraries, so its result is taken as right, and the tile's
own closure as optimistic on these paths. The excerpts of the delay
calculation are kept with the tool notes.

Fix
===

The loss was measured endpoint by endpoint with the new
``make flat-margin`` on the same data: register paths of each tile, timed
alone and flat, within 150 ps of failing.

.. code-block:: text

   SS setup: 3231 endpoints within 150 ps, 43 flat only; largest loss 50.2 ps
             at u_tile6/g_engine[1].u_engine.addend_1[32]$_DFF_P_/D
             (alone 57.9, flat 7.8); 99th percentile 36.6 ps; 2.1% lose over 1 ps
   FF hold:  79672 endpoints within 150 ps, 1693 flat only; largest loss 20.2 ps
             at u_tile6/g_engine[1].u_engine.addend_1[24]$_DFF_P_/D
             (alone 59.7, flat 39.5); 99th percentile 0.0 ps; 0.1% lose over 1 ps

Every endpoint that loses more than a few ps is an engine adder. The tile
is now repaired with a setup margin of 55 ps and a hold margin of 30 ps
(the specification, section 7.5), at every stage from placement on.

Figures
=======

A first layout of the tile with the margins was timed flat inside the top of
run record top_08, the top unchanged. The clean build of commit 78f49f7
(run record top_11) then laid out both levels again, the top on the new
tile's views. The table lists the three.

==============================  ============  ============  ==============
Figure                          top_08        Trial         Clean build
==============================  ============  ============  ==============
Tile alone, register setup SS   +23.2 ps      +61.8 ps      +68.1 ps
Tile alone, worst setup SS      +23.2 ps      +32.5 ps      +63.9 ps
Flat, register setup SS         -7.8 ps       +9.8 ps       +15.7 ps
Flat, register hold FF          +15.0 ps      +24.6 ps      +23.9 ps
Largest setup loss, SS          50.2 ps       64.0 ps       63.2 ps
Largest hold loss, FF           20.2 ps       35.9 ps       35.4 ps
==============================  ============  ============  ==============

The worst setup of the tile alone is the sign-off figure, at
``cfg_rdata`` in the trial and the clean build. The largest losses grew
with the new layouts, and the worst flat register path of the clean build
lies on the same kind of adder endpoint (``addend_1[31]`` of tile 1, 79.0 ps
alone and 15.7 ps flat), so the margins do not bound the loss, and flat
timing remains a check of every layout (the specification, section 7.5).

What was not found
==================

Why the tile session leaves the term off these arcs is not known. Every
input that was compared agrees, and none of the experiments above made the
tile alone show it.
