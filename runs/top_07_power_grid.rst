.. ==========================================================================
.. top_07_power_grid.rst   Port buffers, tile scan pins and the top's grid
.. ==========================================================================

===============================================
Port buffers, tile scan pins and the top's grid
===============================================

The first whole sign-off run of the top (run record top_06_signoff.rst)
failed four checks:

.. code-block:: text

   FAIL  electrical   port_buffers: 2 ports meet logic with no buffer or pad
                      between: m_axis_tvalid, s_axis_tready
   FAIL  equiv        macros: 32 of 2280 macro inputs differ from the
                      synthesised netlist: u_tile7/scan_in[0], ...
   FAIL  rtl          error registers: 117 of 6132 registers' next states are
                      undecided, with differences elsewhere
   FAIL  ir           drop/VDD: 8.4023 % (at most 2.5), 58.8 mV at
                      u_south.smp_x[2]$_DFF_P_ (39.042, 2.43)
                      drop/VSS: 4.0137 % (at most 2.5), 28.1 mV at
                      u_feeder7.u_sram.u_macro (350.45, 126.624)

Two outputs are driven by gates of the configuration unit, so every port
now gets a buffer of its own, outputs as well as inputs.

The tiles' scan inputs are driven from the top's scan segments in the
layout and from the scan input ports in the RTL. In functional mode the
tiles ignore them, so the comparison now holds them at 0, as it holds
``scan_en`` and ``test_mode``; the sign-off command takes inner pins there,
and not among the rewired ports. The equivalence check then passed on the
new layout. The undecided registers of the RTL check, in the complex
multiplier that repair rebuilt, rest on random runs, which the rewired pins
had made to differ.

The drop map showed both strips and the channels at 30 to 59 mV on VDD, and
the spine under 15 mV. The M8 straps had been placed with no regard to the
M6 straps, and in both strips an M8 strap of VSS lay 0.06 um from the M6
strap of VDD, so no via stack fed VDD there. The ground bumps leave the
west and east ends up to 45 um from a ground bump, which set the drop of
VSS. Each grid below was judged with sign-off's drop analysis on its
placed layout and the workload's power of this run:

======================================================  ===========  ===========
Grid                                                    VDD drop     VSS drop
======================================================  ===========  ===========
M8 1.6 um every 21.6 um at random, M9 1.6 um / 10.8 um  58.8 mV      28.1 mV
M8 on M6 straps of its net, 1.6 um / 21.6 um            15.5 mV      24.7 mV
Same, M8 every 10.8 um, M9 3.2 um                       21.7 mV      14.3 mV
M8 2.0 um / 21.6 um, M9 4.0 um / 10.8 um                8.8 mV       14.5 mV
M8 1.8 um / 21.6 um, M9 1.6 um / 5.4 um                 8.2 mV       15.0 mV
======================================================  ===========  ===========

The limit is 17.5 mV (2.5% of 0.7 V). M8 straps of 2.0 um broke the rule
for two cuts on wide M8 (6,662 router violations on V7), and M9 straps
wider than 2 um break the kit's maximum width, so the last grid was taken.
The drop at a tile's pins counts in the combined drop of both levels.
