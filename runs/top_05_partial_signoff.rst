.. ==========================================================================
.. top_05_partial_signoff.rst   Timing and layout checks of the routed top
.. ==========================================================================

==========================================
Timing and layout checks of the routed top
==========================================

The first routed top was judged by the sign-off command's timing and logic
checks alone (``--only slack,electrical,clocks,sdc,constrained,exceptions,
crossings,structure``), before the ECO stage. Setup and hold passed in both
modes at every corner, and four checks failed:

.. code-block:: text

   FAIL  crossings    unlisted/func: 179 crossings with no [[crossing]] entry
   FAIL  electrical   port_buffers: 99 ports meet logic with no buffer or pad between
   FAIL  clocks       port_skew/func/SS/clk: 0.054968 ns (at most 0.04705)
                      slew/func/TT: 77.613 ps (at most 60)
   FAIL  constrained  port_hold: 8 ports are timed against a clock for setup,
                      with hold cut: scan_in[0], scan_in[1], ...
   PASS  slack        36 of 36 items passed
   figures: setup_slack_ns=0.028346 hold_slack_ns=0.012581

The fixes were these.

- The crossings that the run drafted were listed with their schemes: the
  Gray pointers and the reset handshake of the configuration crossing as
  synchronizers, the FIFO words as qualified by them, and both reset pins.
- Every input port now gets a buffer before the regions are drawn. The
  first try lost them again, because timing-driven placement drops buffers
  between cells; they are now kept as placed.
- The SRAM clock pins loaded their feeders' leaf nets (run record
  top_02_clock_tree.rst), and now get a buffer of their own.
- Scan chains 0 to 7 begin with fabric flip-flops, but their scan inputs
  were timed against ``clk``, whose paths to ``fab_clk`` have no hold check.
  They are now timed against ``fab_clk``.

Before this run the flow's own timing had shown mode shift failing hold by
177 ps between the clocks, on paths through D pins that carry nothing while
every flip-flop takes SI. Hold between the clocks is not checked in that
mode (the specification, section 9.7).

The same checks, with placement, macros, grid and routing, were then run on
the layout of the ECO stage, before the port buffers were kept:

=====================  ===================  ===================
Item                   First routed top     ECO layout
=====================  ===================  ===================
setup_slack_ns         0.028346             0.056511
hold_slack_ns          0.012581             0.017128
crossings              FAIL                 PASS
clocks                 FAIL                 PASS (16 of 16)
constrained            FAIL                 PASS (19 of 19)
electrical             FAIL (99 ports)      FAIL (95 ports)
routing, grid, macros  not run              PASS
=====================  ===================  ===================

The ECO layout's sign-off had not read the kept port buffers; the whole
run of run record top_06_signoff.rst did.
