.. ==========================================================================
.. top_08_signoff.rst   Whole sign-off runs of the top on the new grid
.. ==========================================================================

==============================================
Whole sign-off runs of the top on the new grid
==============================================

The second whole run took the layout with port buffers on every port, the
tiles' scan inputs held at 0 in the comparisons, and the grid of run record
top_07_power_grid.rst. Equivalence, the RTL check, the electrical limits and
the static drop passed, and one new failure came up:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 116 of 20889 compare points rest on 20000
         random cycles (u_combiner.meas_ok, u_combiner.u_cmul.sum_im[10], ...)
   PASS  ir           2 of 2 items passed
   FAIL  crossings    reset/fab_rst_n: fab_rst_n to u_cfg.u_fab_rst_sync.meta:
                      stage 1 of 2 (u_cfg.u_fab_rst_sync.meta) must feed one
                      flip-flop of its own clock and nothing else, and feeds
                      scan_lockup_fabric_6, u_cfg.u_fab_rst_sync.q

The new placement had made the first stage of the fabric reset synchronizer
the last flop of a fabric scan segment, so the lockup latch behind it was a
second load. The stitching now moves any synchronizer's first stage ahead
of its segment's last flop. The run was stopped in its DRC, which the third
run repeats on the same grid, and the layout was rebuilt.

The third whole run, on that layout, passed every check in 71 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4268 s
         note: the deck ran on 193 of the die's 962 windows; --seed draws others
         note: 86660 markers lie in 14 rules that stock blocks break too, and
         are not judged
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   figures: synth_cells=25072 die_area_um2=92535 cell_area_um2=5574.5
   wire_length_um=5.6462e+05 power_mw=139.99 setup_slack_ns=0.056913
   hold_slack_ns=0.0161 update_overhead_cycles=473
   SIGNOFF PASS ical_top: 30 passed; not applicable: frozen, antenna, faults, record

Its figures are in runs/signoff.csv. The power and the drop rest on the
SRAM's typical view and its 3 mW, and are estimates.

The slacks and drops of the two layouts are these.

=========================  ==================  ==================
Item                       First whole run     Third whole run
=========================  ==================  ==================
Setup, func, SS            +59.8 ps            +56.9 ps
Hold, func, FF             +16.3 ps            +16.1 ps
Static drop, VDD           8.40%               1.17%
Static drop, VSS           4.01%               2.18%
Ports without a buffer     2                   0
Crossings                  pass                pass
=========================  ==================  ==================

The project's own target checks on the third run's netlists and parasitics
(``make target-checks TARGET_DATA=signoff``) passed for the clock, the SLVT
share (9.1% of all cells), the outline, the combined drop (VDD 1.47%, VSS
2.10% against 3%) and the M7 share (a third reserved, 42.8% of the tracks
free over the whole height). Flat timing met the step enable, the bin
broadcast and the commit strobe at both corners, and missed setup by 7.8 ps
at SS on one engine adder path inside tile 5. The same timer gives that
path +34.8 ps on the tile alone; its full-adder stages have the same table
delay (26.2 ps) with the same loads and input slews in both sessions, but
take 12 ps more each in the flat one. The cause was not found, and the miss
stands in signoff/pending.
