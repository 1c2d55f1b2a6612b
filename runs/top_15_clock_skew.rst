.. ==========================================================================
.. top_15_clock_skew.rst   Skew of related registers in the flat clock check
.. ==========================================================================

=================================================
Skew of related registers in the flat clock check
=================================================

``make clock-flat`` reported a skew of related registers of 199.4 ps at SS
and 130.3 ps at FF on the release layout, while every sink of ``clk`` lay
within 62.6 ps and 36.8 ps. A skew between two registers that exchange
data cannot exceed the spread of all sinks of their clock.

Cause
=====

The figure was the timer's worst clock skew, which pairs any two clock pins
that a check joins. On the release layout's flow data it paired
``u_sequencer.cmb_start`` with the clock pin of the combiner's datapath
clock gate, ``u_combiner.u_datapath_gate.u_icg`` (``ICGx8DC``), whose
enable it drives.

======  =====  ================================  ==========================  ======
Corner  Check  Launch arrival                    Capture arrival             Skew
======  =====  ================================  ==========================  ======
SS      setup  ``cmb_start``, 392.6 ps (late)    gate ``CLK``, 198.1 (early)  201.3
SS      hold   ``combine_cycle[3]``, 345.0       gate ``CLK``, 225.8 (late)   132.3
FF      setup  ``cmb_start``, 233.0 (late)       gate ``CLK``, 118.8 (early)  130.1
======  =====  ================================  ==========================  ======

A clock gate stands ahead of its branch, three buffer levels before the
registers that it clocks, so its clock pin is early by design, and the
gating check on its enable meets setup by 261.7 ps at SS. The figure also
took the late arrival against the early one and added the uncertainty and
the reconvergence credit. It was therefore wrong, and the tree was not.
The reports of this run are on the flow's extraction of the release
layouts, which give 201.3 and 130.1 ps where the release record gave 199.4
and 130.3 on sign-off's.

Fix
===

``scripts/clock_flat.tcl`` now pairs the clock pins of registers that
launch into each other, from the fan-in of each sink's data pins, at the
mean of the early and late arrival, and reports pairs with an SRAM on a
line of their own. Clock gates are not sinks. ``scripts/clock_flat.py``
fails when the skew of registers exceeds the spread of their sinks, when a
pair's arrivals do not give the skew reported, or when a pair line is
missing or cannot be read. A report edited to hold the clock gate's pair
failed:

.. code-block:: text

   FAIL  SS: skew of registers 156.8 ps exceeds the 42.0 ps spread of their sinks
   FAIL  SS: setup pair of registers at 212.0 ps, outside the sinks' 330.3 to 395.1 ps

On the release layout's flow data the skew of related registers is now
36.9 ps for setup and 34.6 ps for hold at SS (``u_sequencer.first_line_q[8]``
to ``u_feeder7.write_first``, and ``u_reset.feeder_rst_n[3]`` to
``u_feeder7.snap_rdata[22]``), and 25.4 and 22.7 ps at FF, against a
register spread of 42.0 ps at SS. Pairs with an SRAM reach 48.2 and
52.1 ps at SS. The SRAM ``u_feeder3.u_sram.u_macro`` is clocked 43 ps after
the top's mean, from its copied leaf buffer (BUFx4, 75 ps at 25.5 fF), and
its worst hold pair keeps 151.4 ps. The release 1.1 figures are in run
record top_17.

Not covered
===========

The lockup latches are not sinks, so paths through them are not paired,
and only rising edges are measured, which is every clocked element of
``clk``. The figures are printed, not bounded.
