.. ==========================================================================
.. top_18_eco1.rst   ECO 1 on release 1.1's routed top
.. ==========================================================================

================================
ECO 1 on release 1.1's routed top
================================

ECO 1 adds the ``SATURATION`` register and the revision field of ``ID``
(interface specification, sections 4.1 and 4.5) to the routed, signed-off
top of release 1.1, as a script on its database (specification, section
10). The runs below were made on the development build, whose release 1.1
databases equal those of release 1.1's release build, and on the release
build of ECO 1.

Development runs
================

The first complete ECO routed without a violation and kept every start cell
in place, but three sign-off checks failed on it, each for a cause in the
ECO script.

- ``parasitics`` failed on 160 nets, every one with a new register on it.
  The new registers were made with plain brackets in their names, where the
  database keeps a register's bus brackets escaped, so the extraction and
  the netlist named their pins differently. The registers are now made with
  the database's escaping.
- ``equiv`` found 3,308 registers without matching next states. Synthesis
  suffixes each register's name with the flop kind that it chose, and 612
  registers took another kind in the patched synthesis, so the proof had no
  partner for them. The ECO stage writes the patched netlist again with the
  routed names (``synth_named.v``), which the configuration takes as its
  synthesized netlist.
- ``equiv`` then failed on the 13 bits of ``SATURATION``. The ECO had
  reused a routed net that carried the same value as the patched one on all
  8,192 random words, but which also held a term of a wide address decode
  that the words never set. An exhaustive simulation of the cone's 25 inputs
  found the case (address 0x0009 with ``wdata`` bit 0 set). Since then only
  register, macro and port outputs, the buffers behind them and gates that
  the released synthesis built the same way are reused, and every other gate
  of a changed cone is copied: 397 gates in place of 240.

The hold repair of mode shift after the ECO resized eight hold buffers of
release 1.1, which the goal of no resized start cell forbids. The shift-hold
session now takes a list of the nets that the ECO changed and holds every
other net and every cell.

The copied trim cone then left 8.1 ps of setup on the flow's extraction
(``u_combiner.u_trim.lane[0]`` to ``range_lanes[1]``), below the 10 ps
margin, with the new register clocked 57 ps early on its leaf. The repair
now runs a second round on the extracted wires where the first leaves less
than the margins; on the final script the first round left +22.7 ps and no
second round was needed.

With these fixes the sign-off command passed ``frozen``, ``equiv``, ``rtl``,
``parasitics``, ``slack``, ``routing``, ``electrical`` and ``clocks`` on the
ECO top (setup +40.6 ps, hold +16.2 ps).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 226 s
           note: placement: frozen.except allows 129 changes
           note: clock_tree: frozen.except allows 46 changes
   PASS  equiv        6 of 6 items passed, 236 s
   PASS  rtl          7 of 7 items passed, 567 s
           note: not a full proof: 118 of 21027 compare points rest on 20000 random cycles

Own checks
==========

Each own check that the ECO added was seen to fail once on a bad input.
The four-state reset check, on the patched RTL with the reset of
``range_holds`` removed, failed with ``register 0007 read as 0000xxXx``.
The hand-off's SDC check failed on the tile's flow SDC of release 1.1 with
510 pin uncertainties beyond the constraints. The floorplan and scan check
on the ECO layout failed once on a ``u_cfg`` register placed outside the
configuration region; new registers now join their unit's region.
