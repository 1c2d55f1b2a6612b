.. ==========================================================================
.. fast_04_view_check.rst   Hand-off view check against the sign-off timer
.. ==========================================================================

=============================================
Hand-off view check against the sign-off timer
=============================================

Release 1.3's hand-off stopped at the fast top's view check (run record
fast_03): the layout session read the hold of ``s_axis_tready`` at FF
2.91 ps below the sign-off run, over the 2 ps that the check allows. The
cause was traced on the release build's data, the check was changed, and
``make handoff`` then passed for both grades. No layout, view or sign-off
run changed.

Cause
=====

The path was timed at FF on sign-off's extraction of the fast top, in the
layout tool and in OpenSTA, the timer that the sign-off command runs. With
the constraints of the level and sign-off's reference register
(``u_cfg.u_fabric.out_last``), OpenSTA gives sign-off's figure exactly.
The table gives the worst hold path to the port in each session.

==============================================  ==============  ========  ========  ========
Session                                         Start           Arrival   Required  Slack
==============================================  ==============  ========  ========  ========
Layout tool, numeric constraints                ``wr_gray[0]``  143.05    52.61     +90.43
Layout tool, reference register                 ``wr_gray[0]``  143.05    57.02     +86.03
Layout tool, reference register, no joint term  ``state[0]``    145.96    57.02     +88.94
OpenSTA, reference register                     ``state[0]``    145.98    52.64     +93.34
Sign-off run                                    ``state[0]``    -         -         +93.34
==============================================  ==============  ========  ========  ========

The difference lies in the data path. The layout tool's timer adds a term
for the inputs of a gate that switch together (the joint term in the
table), which OpenSTA does not have. On the path from the command FIFO's ``wr_gray[0]`` it made the
``OA331x1`` gate's B3 to Y arc 14.8 ps against OpenSTA's 17.7 ps, so that
path arrived 3.3 ps earlier and became the worst one. With the term turned
off, the layout tool's arrival equalled OpenSTA's within 0.03 ps. The
numeric constraints themselves were right: they count the hold budget from
the reference register's early arrival, as OpenSTA does (44.61 ps in the
layout tool, 44.64 ps in OpenSTA), while the layout tool, given the
reference register, takes its late arrival less the reconvergence
pessimism (57.02 ps required, with 8 ps of uncertainty). Run record fast_03 had put the difference
down to the clock path, from reasoning alone, which this trace disproves.

The same term explains why the views read worse than the routed level in
OpenSTA. The views are written in the layout tool and padded against its
sessions (run record top_12), so they carry the term, which OpenSTA and
the sign-off run leave out. On the standard tile the hold of
``snap_rdata[34]`` at SS is +109.6 ps in the layout tool, +123.4 ps in
OpenSTA and +108.9 ps from the view.

Fix
===

The check now runs each corner's measuring, layout and model sessions
twice: in the layout tool as before, and in OpenSTA. The model is judged
against the layout in both timers:

- in the layout tool, within 5 ps either way at every port, as before
  (``cfg_we`` 12 ps below);
- in OpenSTA, never more than 5 ps above the layout, where the model may
  read worse by any amount.

OpenSTA's layout session is compared with the sign-off run's port slacks
within 2 ps, in place of the layout tool's. OpenSTA crashed when asked
for a pin's arrival before any timing search had run, so the measuring
session runs a search first. The flow's margin sessions stay in the layout
tool, so the views are unchanged: after the new scripts ran the margin
stage again, all 16 views and abstracts were byte for byte as before.

Both new comparisons were seen to fail on a bad input. The fast top's
earlier reports of the layout tool, given as OpenSTA's, failed the
comparison with sign-off on ``s_axis_tready`` (2.91 ps). The standard
tile's OpenSTA reports with the hold of ``err_data[5]`` at FF raised by
10 ps in the model failed the model check:

.. code-block:: text

   FAIL  s_axis_tready: hold 90.43 ps in the layout session, 93.34 ps at sign-off
   FAIL  err_data[5]: hold at FF 42.40 ps from the model, 32.96 ps in the layout in the sign-off run's timer (+9.44 ps)

Hand-off run
============

``make handoff`` ran on the release build of release 1.3, with the
checkout moved from fd8f916 to cb0ef7b, whose commits change documents,
records and the view check alone. It passed in 26 minutes and collected
both grades' views. Every pin check and every final SDC check passed. Two
earlier starts stopped at the standard tile's check: on 5ccde40, which ran
every session in OpenSTA alone, the model read up to 14.45 ps worse than
the layout at 63 ports, and on 1a65b5f the new sessions lacked the wrapper
netlist in their folder.

.. code-block:: text

   PASS  timing: 378 ports compared at SS TT FF      (standard tile)
   PASS  timing: 415 ports compared at SS TT FF      (ECO 1's top)
   PASS  timing: 378 ports compared at SS TT FF      (fast tile)
   PASS  timing: 415 ports compared at SS TT FF      (fast top)
   hold: 245 output ports, session less sign-off from -0.01 to +0.01 ps   (fast top)

The table gives, for each level, the range of the model less the layout
in OpenSTA over every port and corner, and the largest difference of the
two timers at the routed level (OpenSTA less the layout tool). OpenSTA's
layout sessions matched the sign-off runs within 0.01 ps at every level.

==============  ================  ==========================  ==============
Level           Model above       Model below, worst port     Timers, largest
==============  ================  ==========================  ==============
Standard tile   +0.12 ps          -14.45 ps, snap_rdata hold  +13.93 ps
ECO 1's top     +0.36 ps          -9.85 ps, m_axis_tready     +9.49 ps
                                  setup
Fast tile       +0.05 ps          -16.79 ps, seq_corr hold    +16.61 ps
Fast top        +0.18 ps          -17.54 ps, s_axis_tvalid    +16.59 ps
                                  hold
==============  ================  ==========================  ==============

The largest pessimism and the largest difference of the timers lie at SS
at every level. The views are thus nowhere more than 0.36 ps
optimistic in the sign-off command's timer, and up to 17.5 ps pessimistic
where the layout tool's term lands on a port's path. The hand-off folder's
copy of the run records is that of cb0ef7b, which lacks this record.

Flat timing in the sign-off timer
=================================

Flat timing is judged in the layout tool, whose term for inputs that switch
together sign-off's timer lacks. ``make flat-timing-signoff-timer`` times
a top flat in OpenSTA with the same script and judges it as ``make
flat-timing`` does. It ran on the release build (commit 01bb8e6) for
release 1.1's top, ECO 1's top and the fast top, and passed at all three.
The table compares the figures that bind with the layout tool's, in ps.

==============  =========================  ===============  ===============
Top             Figure                     Layout tool      OpenSTA
==============  =========================  ===============  ===============
Release 1.1     design setup, SS           +38.1            +38.3
                design hold, FF            +13.0            +13.0
ECO 1           design setup, SS           +38.1            +38.3
                design hold, FF            +13.0            +13.0
Fast            design setup, SS           +24.0            +24.6
                design hold, FF            +11.6            +11.6
                step enable setup, SS      +184.9           +184.6
                commit setup, SS           +148.2           +148.0
==============  =========================  ===============  ===============

No group of the three tops reads more than 0.3 ps worse in OpenSTA than in
the layout tool (the fast top's step enable at SS), so the flat figures of
the README stand within 0.3 ps in the sign-off command's timer. The judge
failed, as it should, on a copy of the fast top's OpenSTA report at SS
with the design's setup slack set to -1.0 ps.
