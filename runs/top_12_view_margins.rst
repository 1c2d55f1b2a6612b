.. ==========================================================================
.. top_12_view_margins.rst   Port margins of the timing views, both levels
.. ==========================================================================

=============================================
Port margins of the timing views, both levels
=============================================

The timing views of both levels are now padded where they read a port
better than the routed level on sign-off's parasitics, and the view check
holds every port of both levels to 5 ps either way at SS, TT and FF. The
allowance of 1% of a port's slack (commit cce926a) is gone. A view that
reads a port better than the layout is optimistic for whoever times the
chip with it, whatever slack the port has, so the difference has to go into
the view and not into the check's limit.

1. Cause
========

The timer adds a term for inputs of a gate that switch together. The term
depends on the arrival windows of the inputs, which a timing model is
written without, so a raw view can read a port better than the routed level
where that term lands inside it. On the release build of run record top_11
the top's view read ``s_axis_tdata[30]``, ``s_axis_tdata[31]`` and
``s_axis_tvalid`` 7.9 to 8.2 ps better than the layout. On the data below
the largest such difference is ``m_axis_tready`` at +4.59 ps (SS setup),
which the view itself marks ``behind_joint_inputs``. Other small
differences, under 1 ps at most ports and up to 4.4 ps on scan inputs at
hold, come from the pin capacitance that stands for a port net (run record
top_10).

2. Margins
==========

The view sessions now write raw views into ``views/raw`` of each level. For
each corner, ``view_margin`` in the Makefile times the routed level and a
wrapper around the raw view with the sessions of the view check (measure,
layout, model), and ``scripts/view_margin.py`` writes the final view beside
``raw``. Every port that the raw view reads better, by any amount, has the
arcs of that check padded by the difference, rounded up to 1 ps:

=======  ======  ======================================================
Pin      Check   Arcs padded
=======  ======  ======================================================
Input    setup   setup and recovery constraints, up
Input    hold    hold and removal constraints, up
Output   setup   late delays (the groups without ``sdf_cond``), up
Output   hold    early delays (the groups with ``sdf_cond``), down
=======  ======  ======================================================

The model session applies the constraints' cell derates to a view's delay
arcs and not to its checks. A delay pad is therefore divided by the late
(1.05) or early (0.95) derate before it is rounded, so that 1 ps of late
delay takes 1.05 ps of setup slack. Because early and late delays stand in
groups of their own, a late pad moves setup alone and an early pad hold
alone. This was seen on the padded top, where ``scan_out[10]`` lost 1.05 ps
of setup at SS with its hold unchanged, and ``cor_data[0]`` 0.95 ps of hold
with its setup unchanged. A delay group that stood for both would be padded
for the check that binds at its corner (setup at SS and TT, hold at FF).
Neither level's views have such a group. Each final view lists its padded
arcs in a comment after the tool's head line, with the port, the check,
the optimism of the raw view and the pad.

The top's reset pins ``rst_n`` and ``fab_rst_n`` are neither judged nor
padded, as before (run record top_10). The tile has no such exception.

3. Check
========

``make view-check`` now runs ``view-check-tile`` and ``view-check-top``,
which check the final views with the same recipe. The pins are checked as
before. The setup and hold slack of every port from the view of each corner
must lie within 5 ps of those of the routed level, at SS, TT and FF. The
layout session's slacks are still compared with sign-off's at SS for setup
and FF for hold, within 2 ps. The tile is checked against its routed layout
on the parasitics of the sign-off command's parasitics check, which its
views read too, and against its own sign-off run. The reports are in
``build/view_check/LEVEL``.

4. Results
==========

The figures come from a copy of the build folder of the release build.
Its top ECO layout had been rebuilt after the sign-off run, so the top's
routed sessions read the layout that sign-off exported
(``VIEW_TOP_NETLIST`` and ``VIEW_TOP_DEF`` set to its ``final.v`` and
``final.def``). They also read the tile views that the top was signed off
with. The top's raw views are the release views as copied. The layout
session agrees with the top's sign-off within 0.8 ps at every output, and
the raw views read that layout within 5 ps at every port. The tile's raw views were written from its routed layout on the
sign-off run's extraction.

The table gives the padded ports and arcs of each final view, with the
largest pad.

=====  ======  ============  ===========  =====  =========================
Level  Corner  Setup ports   Hold ports   Arcs   Largest pad
=====  ======  ============  ===========  =====  =========================
Top    SS      33            232          265    5 ps, ``m_axis_tready`` setup
Top    TT      33            238          271    5 ps, ``scan_in[27]`` hold
Top    FF      87            232          319    4 ps, ``scan_in[27]``, ``[29]`` hold
Tile   SS      193           146          385    4 ps, ``scan_in[0]``, ``[1]`` hold
Tile   TT      194           163          413    4 ps, ``scan_in[0]``, ``[1]`` hold
Tile   FF      195           156          385    4 ps, ``scan_in[0]``, ``[1]`` hold
=====  ======  ============  ===========  =====  =========================

Most pads are 1 ps. At the top, the pads over
1 ps are ``m_axis_tready`` at setup (5, 4 and 3 ps at SS, TT and FF), the
three fabric inputs of top_11 at setup (2 ps each at SS and TT, and
``s_axis_tdata[30]`` at FF), and ten scan inputs at hold (2 to 5 ps).
At the tile they are ``scan_in[0]`` and ``scan_in[1]`` (4 ps) and
``bin_data[6]`` (2 ps) at hold.

The next table compares the raw and final views at each corner, model
slack less layout slack in ps, as the pessimism and optimism at their
extremes.

=====  ======  ======  ===================================  ===================================
Level  Corner  Check   Raw view                             Final view
=====  ======  ======  ===================================  ===================================
Top    SS      setup   -3.87 (``scan_in[27]``) to +4.59     -3.87 to +0.00
Top    SS      hold    -0.61 to +3.93 (``scan_in[27]``)     -0.99 to +0.00
Top    TT      setup   -4.42 (``scan_in[27]``) to +3.30     -4.42 to +0.00
Top    TT      hold    -0.62 to +4.35 (``scan_in[27]``)     -0.99 to +0.00
Top    FF      setup   -4.26 (``scan_in[27]``) to +2.36     -4.26 to +0.00
Top    FF      hold    -0.31 to +3.70 (``scan_in[27]``)     -0.98 to +0.00
Tile   SS      setup   -10.40 (``cfg_we``) to +0.14         -10.40 to -0.02
Tile   SS      hold    -0.66 to +3.19 (``scan_in[1]``)      -0.99 to +0.00
Tile   TT      setup   -8.40 (``cfg_we``) to +0.22          -8.40 to +0.00
Tile   TT      hold    -0.28 to +3.60 (``scan_in[1]``)      -0.99 to +0.00
Tile   FF      setup   -7.84 (``cfg_we``) to +0.24          -7.84 to -0.01
Tile   FF      hold    -0.29 to +3.09 (``scan_in[1]``)      -0.99 to +0.00
=====  ======  ======  ===================================  ===================================

The top passes with both views, and the final views are nowhere
optimistic. The tile fails with both:

.. code-block:: text

   FAIL  cfg_we: setup at SS 230.46 ps from the model, 240.86 ps in the layout (-10.40 ps)
   FAIL  cfg_we: setup at TT 329.30 ps from the model, 337.70 ps in the layout (-8.40 ps)
   FAIL  cfg_we: setup at FF 378.42 ps from the model, 386.26 ps in the layout (-7.84 ps)
   FAIL  timing: 3 problems

The tile's raw view sets up ``cfg_we`` 111.2 ps before the clock at SS.
The routed tile's worst path from the pin (to ``u_stepper.step_shift[14]``
through a hold buffer, an AND3 and a NOR2) needs 100.6 ps at the same
slews, with 245.0 ps of data path against 165.8 ps of clock insertion
and a setup time of 21.4 ps. The view is 10.6 ps pessimistic there, which
is safe for the top but outside the 5 ps limit, and no margin can take it
out. The cause is not found. Every other tile port lies within 3.6 ps of the
layout before padding (``scan_in[1]``, -3.58 ps at TT setup and +3.60 ps
at TT hold).

The sign-off comparison passes at both levels. The tile's layout session
lies within 0.21 ps of sign-off at every output for setup and within
1.05 ps for hold.

5. Failing input
================

The data above do not repeat the release build's difference of top_11
(the same three fabric inputs are read 1.7 to 2.0 ps better, not 8 ps), so
that case was rebuilt from it. A copy of the raw SS view had the setup
constraints of ``s_axis_tdata[30]``, ``s_axis_tdata[31]`` and
``s_axis_tvalid`` lowered by the differences of top_11 (8.20, 7.89 and
8.08 ps), on top of their own. The check of that view with the limits of
5 ps (``make view-check-top VIEW_TOP_LIB=...``) gave

.. code-block:: text

   FAIL  s_axis_tdata[30]: setup at SS 1431.61 ps from the model, 1421.46 ps in the layout (+10.15 ps)
   FAIL  s_axis_tdata[31]: setup at SS 1475.92 ps from the model, 1466.25 ps in the layout (+9.67 ps)
   FAIL  s_axis_tvalid: setup at SS 1427.71 ps from the model, 1417.91 ps in the layout (+9.80 ps)
   FAIL  timing: 3 problems

and the same copy, taken as the raw views of ``views-top``, was padded by
11, 10 and 10 ps at those inputs and then passed:

.. code-block:: text

   setup at SS: 409 ports timed in both, difference from -3.87 ps (scan_in[27]) to +0.00 ps (scan_out[9])
   PASS  timing: 415 ports compared at SS TT FF

``view_margin.py`` stops on a model report cut short (``cannot read``) and
on an optimistic port that has no arc of that check to pad. ``make
handoff`` stops on a collected Liberty view without the margin comment.
Its test line, run alone on a folder that held a raw view of the tile,
printed ``FAIL  hand-off: timing views without their port margins`` and
exited 1.

6. Run times
============

The tile's three view sessions, their margins and the three final views
took 36 s, and ``view-check-tile`` 13 s. The top's margins took 28 s and
``view-check-top`` 19 s. Each timer session ran on 4 threads.

7. Open and unchecked
=====================

- The tile fails the check on ``cfg_we``, pessimistic by 7.8 to 10.4 ps,
  so ``make handoff`` stops at ``view-check-tile`` until that is
  explained or the tile gets limits of its own.
- The layouts, the sign-off runs and ``make handoff`` were not rebuilt.
  The tile's final views now feed the top's layout and sign-off, and the
  top was not laid out or signed off with them. The top's figures above
  were checked with the tile views it was signed off with.
- Only mode func is checked, and every port is padded from its worst path
  alone. An arc that is optimistic on a path other than the worst one is
  not found.
- A difference of 0.01 ps gets a pad of 1 ps, so the final views are up
  to 1 ps pessimistic at most of the ports that they pad.
