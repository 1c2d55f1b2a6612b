.. ==========================================================================
.. top_09_test_constraints.rst   Scan enable and shift hold constraints
.. ==========================================================================

====================================
Scan enable and shift-mode hold
====================================

A reading of the constraints of run record top_08 found two exceptions
without a proof. In mode func, ``scan_en`` and ``test_mode`` had a 4-cycle
setup and 3-cycle hold multicycle to every endpoint that they reach. In mode
shift, hold was cut in both directions between ``clk`` and ``fab_clk``,
although one tester waveform drives both clocks there.

.. code-block:: text

   top_08 figures:  exceptions 14, multicycles 7, excepted_endpoints 12990

Diagnosis
=========

Scan is off in functional operation, so the two test inputs are constants
in mode func, and the multicycle only hid their network from the timer.
The hold cut between the clocks in mode shift left the eight scan hops from
the fabric chains' flip-flops to the compute domain, and the lockup
latches, without a hold check.

Fix
===

Commit 874d74b holds ``scan_en`` and ``test_mode`` at 0 by case analysis in
mode func and removes the multicycle. Mode shift times ``scan_en`` as an
input on ``clk`` with 3.0 ns outside the top, holds ``test_mode`` at 1, and
cuts hold between the clocks only at the D pins of the other clock's
flip-flops, which the scan multiplexer deselects while the chains shift.
The reasons stand in both constraint files and in the specification,
section 9.7, with the hold figures of every hop between the clocks.

Figures
=======

The table compares the sign-off figures of top_08 with those of the first
clean build, commit 874d74b (run record top_11).

============================================  ==============  ==============
Figure                                        top_08          874d74b
============================================  ==============  ==============
Exceptions                                    14              13
Multicycle paths                              7               0
Excepted endpoints                            12,990          306
Worst hold, every mode and corner             +16.1 ps        +0.6 ps
Hold across the clocks at the scan hops       cut             timed
============================================  ==============  ==============

The worst hold of mode shift lies on ``scan_en`` to the SE pin of a
response FIFO flip-flop (``u_cfg.u_rsp_fifo.memory[0][6]``). The flow times
the layout in mode func, where ``scan_en`` is constant, so its network gets
no hold repair, and only the sign-off command judges it, in mode shift, on
every new layout. On the layout of commit 78f49f7 the same check gives
+11.5 ps at FF. This margin rests on the placement and is not held by any
stage of the flow.

What the change broke
=====================

The first clean build found two faults that followed from this change, both
fixed in commit 78f49f7 and described in run record top_11. Mode shift is
now searched for crossings, and the reset pins' entries named mode func
alone. The ``test_mode`` net, now constant in mode func, got no port buffer
and no repair, and reached the tiles with 1.16 ns of slew.
