.. ==========================================================================
.. top_14_scan_capture.rst   Scan capture across the clocks
.. ==========================================================================

===============================
Scan capture across the clocks
===============================

Scan capture had no constraints, so a capture between ``clk`` and
``fab_clk`` was not timed, and the integration notes gave the tester no
procedure for it.

Reading of the constraints
==========================

Mode shift leaves ``scan_en`` free and holds ``test_mode`` at 1, so it
times the capture paths with the shift paths. A session of the timer on the
release layouts (``make capture-crossings``, flat with the top's ECO
layout and the final tile, ideal clocks, no parasitics, since only the
netlists count) confirmed that every D pin reached by a register of its own
clock has a setup and a hold check at 10 ns:

.. code-block:: text

   within clk: 51294 D pins reached, timed at 10 ns, 0 without setup and 0 without hold
   within fab_clk: 161 D pins reached, timed at 10 ns, 0 without setup and 0 without hold

Across the clocks, mode shift times setup and cuts hold at the D pins of
the other clock's flip-flops (run record top_09). The same session holds
``scan_en`` at 0 and counts the D pins whose fan-in starts at a flip-flop,
latch or SRAM of the other clock.

===========  ===========  ===============  ===============  ===========  =====
From         To           FIFO pointer     Other            Other        Total
                          synchronizers    synchronizers    flip-flops
===========  ===========  ===============  ===============  ===========  =====
``fab_clk``  ``clk``      4                1                33           38
``clk``      ``fab_clk``  4                2                50           56
===========  ===========  ===============  ===============  ===========  =====

The other flip-flops are fed from the storage of the two configuration
FIFOs: the command register ``u_cfg.u_exec.entry`` on ``clk``, and the
response registers of ``u_cfg.u_fabric`` on ``fab_clk``. None lies in a
tile. These are the 94 D pins whose hold mode shift cuts.

Procedure
=========

The integration notes, section 6, now give the capture procedure that the
constraints assume. Capture within one clock is timed at 10 ns. Across the
clocks, each capture cycle pulses one clock alone, at least 10 ns after the
other clock's last edge, or every capture flip-flop across the clocks is
masked. The count is part of the target checks, so every build repeats it.

The script was seen to fail on a missing netlist, on a report without its
end line, and on a report with a crossing line removed. Its first version
counted paths from the clocks, which include the reset ports whose hold the
constraints cut, and reported two D pins without a hold check; it now
starts only at registers.

Not checked
===========

Neither procedure was run in simulation or through a pattern generator,
and the sorting into kinds rests on the RTL's register names.
