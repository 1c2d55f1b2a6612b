.. ==========================================================================
.. top_06_signoff.rst   First whole sign-off run of the top
.. ==========================================================================

===================================
First whole sign-off run of the top
===================================

``signoff run signoff/ical_top.toml -j 6 --record`` on the ECO layout of
commit aea1f80 ran every check. Timing passed in both modes at every corner
(setup +59.8 ps at SS, hold +16.3 ps), with DRC, LVS, routing, clocks,
crossings, the bench, gate-level runs, coverage, mutants and the levels
check on the signed-off tile. Four checks failed.

.. code-block:: text

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  size         2 of 2 items passed
    FAIL  equiv        5 of 6 items passed
            fail macros: 32 of 2280 macro inputs differ from the synthesised netlist: u_tile7/scan_in[0], u_tile7/scan_in[1], u_tile7/s
    FAIL  rtl          4 of 6 items passed
            error registers: 117 of 6132 registers' next states are undecided, with differences elsewhere: u_combiner.meas_ok, u_combiner.u
            fail macros: 32 of 2280 macro inputs differ from the RTL: u_tile7/scan_in[0], u_tile7/scan_in[1], u_tile7/scan_in[2], u_til
    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    N/A   frozen       0 of 0 items passed
    PASS  placement    4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    N/A   antenna      0 of 0 items passed
    PASS  power        4 of 4 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 8.4023 % (at most 2.5), 58.8 mV at u_south.smp_x[2]$_DFF_P_ (39.042, 2.43)
            fail drop/VSS: 4.0137 % (at most 2.5), 28.1 mV at u_feeder7.u_sram.u_macro (350.45, 126.624)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  corners      11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: m_axis_tvalid, s_axis_tready
    PASS  sdc          23 of 23 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    N/A   rebuilt      0 of 0 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        5 of 5 items passed
    N/A   faults       0 of 0 items passed
    N/A   record       0 of 0 items passed

Diagnosis of each failure, none of which is fixed in this run's layout:

- ``equiv`` and ``rtl``, macros: scan stitching feeds each tile's four scan
  inputs from the top's own chain segment and a lockup latch, while the RTL
  and the synthesized netlist wire them straight to ``scan_in``. The
  configuration lists only the top's ports as rewired by scan. The 117
  undecided registers lie downstream of that difference.
- ``ir``: the run read a bump list written for an earlier die 22 um lower
  (a stale build file), so the bump rows sit too far south of their straps'
  reach. The committed bump list is now written from the final placed top
  and held to it by the check rebuilt. The worst VDD point lies in the south
  port strip, about 19 um from the nearest bump row.
- ``electrical``: ``m_axis_tvalid`` and ``s_axis_tready`` leave through the
  AND gates that hold them low in reset, with no buffer after them.

The run's power is 139.9 mW on the workload at TT, against the plan's
estimate of about 105 mW. The project's target checks on the same layout
found the whole design 14.2 ps short of setup when timed flat at SS (the
tile alone and the top alone both meet), and a combined VSS drop of 3.60%
at u_tile7, over 3%, with the same stale bump list. Each failure stands in
signoff/pending or in the README's table as open.
