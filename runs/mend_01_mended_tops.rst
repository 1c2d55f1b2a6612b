.. ==========================================================================
.. mend_01_mended_tops.rst   Mends of the top's control, laid out
.. ==========================================================================

=======================================
mend_01: the mended tops, laid out once
=======================================

The mends of the top's control (``mend/``) were laid out once in both
grades, in a development build from an empty folder with eight threads a
layout run: at 8.5 GS/s as part of ECO 1 on release 1.1's routed top, whose
patch now holds them, and at 9.0 GS/s in a new run of the base top, with
ECO 2 run again on it. The tiles and release 1.1's top did not change.
Sign-off ran on the two tiles first, since a top's ``levels`` check needs a
passing run of its tile on the same GDS, then on the three changed tops,
one at a time (``signoff run ... --record``).

The trim setting in the register block
======================================

The first ECO took the trim shift and polarity into registers of the trim
unit, at ``cmb_start``. The shifter's select then came from new registers,
the cone comparison found none of its nets in the routed top, and the patch
grew to 1,048 gates::

   endpoints_changed 96   registers_added 59   gates_copied 1048
   released_gates_behind 1081   patch_pins 5408
   cells_added 1947   cells_removed 761   cells_moved 1   nets_rerouted 2925

The copies are now taken in the register block, where the trim unit's
source registers keep their names and are loaded from the written values at
``cmb_start``, while ``CONTROL`` and ``TRIM_SHIFT`` read the written
values. The behaviour at the ports is the same, and the patch fell to 560
gates::

   endpoints_changed 60   registers_added 59   gates_copied 560
   released_gates_behind 448   patch_pins 3035

ECO 1's goals (specification, section 10.4) are derived from the patch by
the same rule as before: 1,238 cells added, 448 removed, 4,273 nets.

A start cell moved by the setup repair
======================================

The ECO stage then stopped on ``cells_moved 1``. A trace of the session
showed the inverter ``_46074_`` of the configuration region one site to
the right after ``repair_timing -setup``, which legalizes the cells that it
sizes; the start cells were held as don't-touch there, but locked only
around the detailed placement after it. They are now locked before the
repairs::

   moved_cell _46074_ from 7614 119070 MX to 7668 119070 MX   (before)
   cells_added 837  cells_removed 232  cells_resized 0  cells_moved 0
   nets_rerouted 1640  after_slow_setup_ps 19.2  after_fast_hold_ps 10.4

A slew violation of the base top
================================

The new base top's repair stage stopped on one slew violation::

   remap11104/C1    320.0  331.6  -11.6 (VIOLATED)

It is the snapshot-data mux input at x = 69 um, fed by a repair buffer at
x = 215 um over 146 um of spine. The stage held every net but the output
ports and ``test_mode``, and the flow repairs no slew after global routing.
At the fast grade the stage now also repairs every net that misses its slew
or capacitance limit on the extracted wires (``TOP_ECO_REPAIR_VIOLATORS``),
and it ended with none. At 8.5 GS/s the setting is off, and release 1.1's
top rebuilt with the new script to the same ``6_final.def``
(``cmp``, byte for byte).

ECO 2 on the new base
=====================

The stage took cluster ``spare_c46`` inside the sequencer region, touched
12 base nets (18 with its own six), all within metal 1 to metal 4, and added
no cell::

   nets_outside_layers 0   routed_outside_layers 0   cells_added 0
   router_violations 0   touched_nets 18
   eco2_func_slow_setup_worst_ps 40.3   eco2_func_fast_hold_worst_ps 18.5

The layer comparison found M2, M3, M4, V1, V2 and V3 changed, as planned.
The changed endpoints keep at least +94.2 ps of setup at SS (``cmt_host``
D) and +36.6 ps of hold at FF (the new register's scan input), in the
layout tool's timer on the ECO's extraction.

Own checks
==========

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
ECO 1: reset, scan shift, floorplan    pass; 6,143 samples; 32 chains; segments
                                       193 to 194
Base top: reset (base copy), scan      pass; segments 193 to 194; spares 912 in
shift, floorplan, spare check          48 clusters, 1.92%, reach 37.7 um
ECO 2: reset copy, scan shift,         pass; chains 1,609 to 1,612; segments 193
floorplan, spares, masks               to 195; 6 masks changed
Base tile spare check                  pass; 1.49%, reach 11.4 um
Adjacent-commit case                   24 runs, misses release 1.1 and base at
                                       offset 0; ECO 1 and ECO 2 pass
Mended-rule cases                      28 runs, 13 listed misses (the delivered
                                       copies), 0 unexpected
=====================================  ==========================================

Sign-off
========

The first whole run of ECO 1 with the mends failed::

   FAIL  equiv    7 of 6191 registers' next states differ from the
                  synthesised netlist: u_cfg.u_regs.trim_pol_written, ...
   FAIL  gatesim  final/test=workload: trim_code 820820820820 at commit 0,
                  expected 81e81f81f820

The written copies' enable term is a reset or'ed with a 20-bit address
decode, which equals the reset on every random word, and the cone search
had wired the reset's buffer in place of the gate. It now takes a routed
register's net by value only for a patched register's or buffer's net; the
gate is copied (564 gates in all, 4 more), and ``signoff run --only
equiv,rtl`` passed before the whole run. Every level then passed::

   SIGNOFF PASS ical_tile: 27 passed
   SIGNOFF PASS ical_tile_fast: 27 passed
   SIGNOFF PASS ical_top_fast: 31 passed
   SIGNOFF PASS ical_top_fast-eco2: 31 passed
   SIGNOFF PASS ical_top-eco1: 31 passed

===========================  ============  ============  ============
Figure (sign-off)            ECO 1         Base top      ECO 2 top
===========================  ============  ============  ============
Setup, func SS / FF          +39.2 /       +49.3 /       +49.3 /
                             +292.7 ps     +241.0 ps     +242.4 ps
Hold, func SS / FF           +40.8 /       +39.3 /       +39.3 /
                             +16.1 ps      +18.1 ps      +18.1 ps
Power, workload at TT        141.4 mW      151.1 mW      151.1 mW
Static IR drop, top          2.20%         2.35%         2.35%
Cells added, removed         849, 232      -             0, 0
Nets rerouted (goal)         2,251         -             18 (40)
                             (4,298)
Synthesized cells            24,915        24,999        24,613
Lines, branches covered      99.41,        99.41,        99.41,
                             99.19%        99.19%        99.19%
Mutants killed (control)     90% (95%)     90% (95%)     90% (95%)
===========================  ============  ============  ============

The target checks on the sign-off data passed on all three tops (flat
timing, clock, SLVT, outline, combined IR, M7, capture crossings and flat
margins); flat, ECO 1 keeps +38.1 ps of setup at SS and +13.0 ps of hold at
FF, and the 9.0 GS/s tops +21.7 and +11.9 ps. The views of ECO 1 and ECO 2
and of both tiles were written and passed their view checks (415 and 378
ports). The two tiles rebuilt from an empty folder gave the recorded
figures of the 8.5 GS/s tile again; the 9.0 GS/s tile's row now holds the
base tile's. The mutants' survivors are the four of the verification plan,
section 5.2. CI on commit 7828945 passed in 17 min 17 s while the two
tiles' sign-offs shared the machine.

``make handoff`` first failed, since its fast grade took ECO 2's layout
from the standard grade's top folder; with the folder named, it passed the
view checks of both grades' tiles and tops (378 and 415 ports) and the final
SDC checks, and collected the views, the spare lists and ECO 2's mask list.

Not run here: ``make signoff`` as a whole (its steps were run one by one,
and release 1.1's top, unchanged to its 6_final.def, was not signed off
again) and a release build on a fresh checkout.
