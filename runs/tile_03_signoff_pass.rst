.. ==========================================================================
.. tile_03_signoff_pass.rst   Whole sign-off run of the tile, passed
.. ==========================================================================

======================================
Whole sign-off run of the tile, passed
======================================

``signoff run signoff/ical_tile.toml -j 6 --record`` on commit
1ee5de5 (RTL of the tile unchanged since the assertion
change) passed every check. Its figures are in runs/signoff.csv.

.. code-block:: text

   signoff 1.6d: ical_tile (block, asap7); logs in /var/cache/ical/build/signoff/ical_tile
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  grid         7 of 7 items passed, 126 s
   PASS  equiv        5 of 5 items passed, 151 s
   PASS  lvs          7 of 7 items passed, 177 s
   PASS  crossings    2 of 2 items passed, 188 s
   PASS  parasitics   3 of 3 items passed, 232 s
   PASS  electrical   13 of 13 items passed, 233 s
   PASS  slack        30 of 30 items passed, 234 s
   PASS  corners      11 of 11 items passed, 234 s
   PASS  exceptions   3 of 3 items passed, 673 s
   PASS  constrained  19 of 19 items passed, 674 s
   PASS  clocks       10 of 10 items passed, 674 s
   PASS  sdc          20 of 20 items passed, 675 s
   PASS  routing      6 of 6 items passed, 745 s
   PASS  coverage     3 of 3 items passed, 845 s
   PASS  bench        15 of 15 items passed, 869 s
   PASS  rtl          6 of 6 items passed, 1471 s
   PASS  power        3 of 3 items passed, 1528 s
   PASS  ir           2 of 2 items passed, 1601 s
   PASS  gatesim      24 of 24 items passed, 1647 s
   PASS  drc          3 of 3 items passed, 1659 s
   PASS  mutants      2 of 2 items passed, 1853 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_update_cycles=2521 bench_engines=3 bench_latency_cycles=12 bench_latency_spread_cycles=0 synth_cells=21236 die_area_um2=6781.5 core_area_um2=6430.4 cell_area_um2=4087.7 wire_length_um=1.2794e+05 power_mw=10.561 period_ns=0.941 setup_slack_ns=0.02434 hold_slack_ns=0.01142 timed_endpoints=28889 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS ical_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The tile's setup slack at SS is +24.3 ps and its hold slack +11.4 ps, the
bench gives 2,521 cycles an update, 12 cycles of latency and no spread, and
the workload's power is 10.6 mW at the typical corner. The run took 31
minutes on 6 threads.
