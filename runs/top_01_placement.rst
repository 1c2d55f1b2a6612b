.. ==========================================================================
.. top_01_placement.rst   Top placement on the final tile abstract
.. ==========================================================================

========================================
Top placement on the final tile abstract
========================================

The top was first placed on a placeholder tile of 82.08 um. With the final
tile abstract (82.35 um) and the feeder writing the always-zero bits of the
snapshot word itself, the 40 SRAM data pins that had no timing arc left the
list of unconstrained endpoints, and the macro script stopped, because it
found each SRAM's lane from ``wd_in[0]``, which is now driven by a tie cell.

.. code-block:: text

   [ERROR FLW-0932] no tile writes u_feeder0.u_sram.u_macro

The lane is now taken from the first data bit that a tile drives. The next
placement missed setup on a short path of the configuration unit:

.. code-block:: text

   Startpoint: u_cfg.u_exec.broadcast$_DFFE_PP_
   Endpoint:   u_cfg.u_exec.entry[4]$_DFFE_PP_
     load_slew9854/Y (BUFx3_ASAP7_75t_SL) at (83.43, 3.51) um
     load_slew9989/Y (BUFx12f_ASAP7_75t_L) at (83.43, 2.97) um
   -45.8 slack (VIOLATED)
   max displacement 99.6 u

Setup repair before detailed placement had left this path at +20 ps, but
legalization then moved 731 cells by more than 10 um, up to 99.6 um. Global
placement leaves cells over the tiles and inside the fenced strips and
regions, and legalization moves them to the nearest free row, here from the
spine to the south strip. The flow's improvement pass after legalization
was limited to five sites; with no limit it brought the cells back.

==========================================  =========  ==========  ========  =======
Run                                         WNS (ps)   TNS (ps)    Hold      SLVT
==========================================  =========  ==========  ========  =======
Placeholder tile (earlier author's run)     0.0        0           +4.1      22.6%
Final tile, improvement limited to 5 sites  -45.8      -567.4      +3.5      16.2%
Final tile, improvement unlimited           0.0        0           +3.5      16.2%
==========================================  =========  ==========  ========  =======

Both runs had 32,400 cells and no unconstrained endpoint. Hold before the
clock tree is not judged.
