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

Whole sign-off
==============

The whole run of the ECO's configuration on the development build passed
and recorded its figures in ``runs/signoff.csv``; the project's own checks
on the ECO top passed on the same build.

.. code-block:: text

   SIGNOFF PASS ical_top-eco1: 31 passed; not applicable: antenna, faults, record
   PASS  goals        12 of 12 items passed, 0 s
   RESET CHECK PASS: 6143 samples of the outputs known after reset, clk cycles 6 to 4980, 2 commits
   SCAN SHIFT PASS: 32 chains, 256 bits through each
   PASS  scan_balance           top segments of 193 to 194 flops
   check_top_floorplan: 0 failed
   flat_timing: PASS (0 failed)     clock_flat: PASS (0 failed)
   slvt_share: PASS                 outline_check: PASS (0 failed)
   ir_combined: PASS (0 failed)     m7_share: PASS (0 failed)
   capture_crossings: PASS (0 failed)
   PASS  timing: 415 ports compared at SS TT FF      (view check of the ECO top)

The table compares release 1.1's top with the ECO top. Slacks and power are
the sign-off command's, the cell counts its frozen check's against release
1.1's routed top, and the flat figures and the segments come from the
target checks and the scan check.

==============================  ===================  ===================
Figure                          Release 1.1 top      ECO 1 top
==============================  ===================  ===================
Cells added                     -                    583
Cells removed                   -                    129
Cells resized, moved            -                    0, 0
Nets routed again               -                    1,502
Top's own cells                 36,698               37,152
Setup, func SS / FF             +40.7 / +291.7 ps    +40.6 / +291.7 ps
Hold, func SS / FF              +40.4 / +18.0 ps     +40.6 / +16.2 ps
Setup, shift SS                 +610.6 ps            +610.2 ps
Hold, shift SS / FF             +40.4 / +18.0 ps     +40.6 / +16.2 ps
Flat, setup SS / hold FF        +38.1 / +13.0 ps     +38.1 / +13.0 ps
Step enable, flat SS / FF       +149.2 / +505.5 ps   +148.3 / +505.0 ps
Static IR drop, top             2.20% VSS            2.20% VSS
Static IR drop, both levels     2.20% VSS            2.20% VSS
Power, workload at TT           141.3 mW             141.3 mW
Top segments                    191 to 192 flops     193 to 194 flops
Chains, tile parts included     1,607 to 1,609       1,609 to 1,611
SLVT, all cells                 9.56%                9.56%
==============================  ===================  ===================

The ECO's 397 copied gates, 46 registers, 118 repair buffers and 22 hold
buffers of mode shift make the 583 added cells. The stage's own counts,
which leave fill aside as the frozen check does, read 561 added before the
shift-hold session; the frozen check counts 1,502 nets whose routing
changed, where the ECO destroyed the wires of 1,156, since the router also
moves neighbouring wires.

Release build
=============

On a fresh checkout of commit 1f15f53 with an empty build folder and the
thread counts pinned (8 layout, 10 sign-off, 4 timer), ``make signoff
RELEASE=1`` rebuilt every level and passed throughout in 148 minutes 41
seconds, and ``make handoff`` then passed in 2 minutes. The checkout was
moved to bd45b51 before the ECO's sign-off run, which adds the recorded
figures of the ECO (recorded by the development build's whole run above)
and documents, and to 01e4d18 before the hand-off, which adds the view
check's reference registers and documents; the sign-off runs read none of
these files but ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS ical_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ical_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS ical_top-eco1: 32 passed; not applicable: antenna, faults
   RESET CHECK PASS (released and patched RTL), SCAN SHIFT PASS (4, 32 and the ECO's 32 chains),
   check_top_floorplan: 0 failed (ECO layout), flat_timing, clock_flat, slvt_share, outline_check,
   ir_combined, m7_share, capture_crossings: PASS (both tops)
   PASS  timing: 378 ports compared at SS TT FF      (tile's views)
   PASS  timing: 415 ports compared at SS TT FF      (ECO top's views)
   ok    sdc_match build/handoff/ical_top/ical_top_final.sdc: the 10 uncertainty and derate settings
   ok    sdc_match build/handoff/ical_tile/ical_tile_final.sdc: the 6 uncertainty and derate settings

The 6_final.def of the tile and of release 1.1's top equal those of release
1.1's release build byte for byte, and the ECO's that of the development
build; of the ECO's 106 sign-off figures only the simulation time differs.

Own checks
==========

Each own check that the ECO added was seen to fail once on a bad input.
The four-state reset check, on the patched RTL with the reset of
``range_holds`` removed, failed with ``register 0007 read as 0000xxXx``.
The hand-off's SDC check failed on the tile's flow SDC of release 1.1 with
510 pin uncertainties beyond the constraints. The floorplan and scan check
on the ECO layout failed once on a ``u_cfg`` register placed outside the
configuration region; new registers now join their unit's region.
