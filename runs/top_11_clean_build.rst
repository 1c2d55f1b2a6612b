.. ==========================================================================
.. top_11_clean_build.rst   Clean builds and sign-off of both levels
.. ==========================================================================

=========================================
Clean builds and sign-off of both levels
=========================================

``make signoff`` was run on a fresh checkout with an empty build folder and
the thread counts pinned (8 for the layout flow, 6 for the sign-off command,
4 for the timer). It rebuilds both levels from the sources to GDS, the top's
ECO stage and the tile's SS, TT and FF views included, runs the sign-off
command on the tile and then the top with ``--record``, and then the
project's own checks.

First build, commit 874d74b
===========================

The tile passed its whole run. The top failed on two checks, so make
stopped before the project's own checks.

.. code-block:: text

   SIGNOFF PASS ical_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   FAIL  crossings    fail unlisted/shift: 2 crossings with no [[crossing]] entry:
                      fab_rst_n (asynchronous) to u_cfg.u_fab_rst_sync.meta (fab_clk),
                      rst_n (asynchronous) to u_reset.u_sync.meta (clk)
   FAIL  electrical   fail slew/func/SS: 9 pins over; worst u_tile7/test_mode 1.161 ns (at most 0.32)
   SIGNOFF FAIL ical_top (not signed off): 28 passed; failed: crossings, electrical; not applicable: frozen, antenna, faults, record

Both classes followed from the constraint change of run record top_09.
Mode shift no longer holds ``scan_en`` by case analysis, so the crossing
check now searches it, and the entries of the two reset pins named mode
func alone. The reset pins enter the same synchronizers in both modes, and
``test_mode`` bypasses no reset, so both entries now cover both modes.

``test_mode`` is now constant in mode func, which is the mode the flow
repairs in. ``buffer_ports`` leaves such an input out, and the repairs pass
over nets that case analysis holds constant, so the net ran unbuffered from
the west edge to the eight tiles' pins. Three attempts were made on the
routed top, each as a new ECO stage on the same base layout.

==================================================  =========  =========  ======  ============
Attempt                                             Slew       Repair     Setup   Result
                                                    misses     buffers    at ECO
==================================================  =========  =========  ======  ============
Port buffer on ``scan_en`` and ``test_mode`` only   7          0          +34.8   tiles 2 to 7
Repair of every net, case analysis lifted           1          805        +25.3   all nets moved
Repair of ``test_mode`` and the output ports alone  0          93         +34.8   passed
==================================================  =========  =========  ======  ============

The port buffer alone gave the repairs a cell to start from, but the net
stayed constant. Lifting the case analysis for a repair of the whole design
mended ``test_mode``, but the repair also sharpened 864 nets into the
tiles and cost 9.5 ps of setup. The fix of commit 78f49f7 keeps the port
buffer and, in the ECO stage, lifts the case analysis of ``test_mode`` for
one electrical repair with every other net held, except the output port
nets. Those are freed too, with their port buffers, because on the new
placement the port buffer of ``scan_out[30]``, placed with its register in
the spine, drove 200 um of wire at 0.35 ns of slew, which the repair could
not mend while the buffer was kept from it. The ECO stage now fails on any
slew or capacitance miss that it leaves.

Second build, commit 78f49f7
============================

The build was repeated on commit 78f49f7 and passed throughout: both levels
give SIGNOFF PASS, and every check of the project's own passes. The layout
flow took 6 minutes for both levels, the tile's sign-off run 24 minutes and
the top's 47 (while another sign-off run of the tile shared the machine),
and the own checks and pictures 3.

.. code-block:: text

   SIGNOFF PASS ical_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ical_top: 30 passed; not applicable: frozen, antenna, faults, record
   RESET CHECK PASS: 6143 samples of the outputs known after reset, clk cycles 6 to 4980, 2 commits
   SCAN SHIFT PASS: 4 chains, 256 bits through each
   SCAN SHIFT PASS: 32 chains, 256 bits through each
   flat_timing: PASS (0 failed)
   clock_flat: PASS (0 failed)
   slvt_share: PASS (limit 32% of cells)
   outline_check: PASS (0 failed)
   ir_combined: PASS (0 failed)
   m7_share: PASS (0 failed)

The table compares the sign-off figures of the two builds.

=================================  ===============  ===============
Figure                             874d74b          78f49f7
=================================  ===============  ===============
Tile setup, SS                     +63.9 ps         +63.9 ps
Tile hold, worst corner            +22.2 ps         +22.2 ps
Top setup, SS                      +67.9 ps         +41.6 ps
Top hold, worst mode and corner    +0.6 ps          +11.5 ps
Top slew misses                    9                0
Unlisted crossings, mode shift     2                0
Top cell area                      5,463.9 um2      5,458.8 um2
Top power, workload at TT          146.1 mW         145.8 mW
Static drop of the top, VDD/VSS    1.25% / 2.23%    1.25% / 2.22%
=================================  ===============  ===============

The tile is the same layout in both builds. The top's placement moved with
the two port buffers, and its setup fell by 26 ps, to a path of the carrier
tracker's CORDIC (``u_tracker.u_cordic.x[14]`` to ``y[19]``). The worst hold
of both builds is that of ``scan_en`` in mode shift at FF, which no stage of
the flow repairs (run record top_09).

Flat timing of both levels on the sign-off netlists and parasitics passes
at both corners (design setup +15.7 ps at SS, hold +17.1 ps at FF), with the
step enable at +223.9 and +533.4 ps, the coefficient broadcast at +162.5
and +530.2 ps and the commit strobe at +214.6 and +495.3 ps of setup at SS
and FF. The tile's margins and their losses are in run record tile_04.
``signoff/pending`` is empty, since the flat timing row has left it.

Both pictures of the documents were drawn from this build. The top's is now
the merged layout, in which the tiles, the SRAMs and the spine can be told
apart, and the tile's is drawn from the same build.
